# -----------------------------------------------------------------------------
# cluster.py
# Partition of the kernel graph into unit clusters
# -----------------------------------------------------------------------------

import math
import random
from collections import Counter, defaultdict
from dataclasses import dataclass, field

from .cost import II
from .sites import FEED, distance

# Clusters tile the unit site grid in blocks of site columns and rows. Every
# operation is bound to a unit of its own cluster, and every cluster has its
# own placement region, so that most unit-to-unit wiring stays inside one
# block of the die.
CLUSTER_COLUMNS = 2
CLUSTER_ROWS = 2

# A cluster holds at most this share of an even split of the units, so that
# its region keeps room for the engine and the rest of the image.
ROOM_SHARE = 1.0

# Penalty weights, in tiles of one value's wiring
UNIT_WEIGHT = 400.0
SITE_WEIGHT = 2000.0
PARTITION_MOVES = 400000
PARTITION_START = 60.0
PARTITION_END = 0.5


class ClusterError(RuntimeError):
    pass


@dataclass
class Clustering:
    columns: int
    rows: int
    of_node: dict                                   # node -> cluster
    units: dict = field(default_factory=dict)       # class -> units in each cluster
    site_sets: list = field(default_factory=list)   # sites of each cluster
    figures: dict = field(default_factory=dict)
    allowed: dict = field(default_factory=dict)     # class -> most units in all clusters
    room: list = field(default_factory=list)        # most units in each cluster

    def breaches(self):
        """Classes over their allowed units and clusters over their room."""
        found = [f"{name} has {sum(numbers)} units, {self.allowed[name]} allowed"
                 for name, numbers in self.units.items()
                 if name in self.allowed and sum(numbers) > self.allowed[name]]
        for k, room in enumerate(self.room):
            used = sum(numbers[k] for numbers in self.units.values())
            if used > room:
                found.append(f"cluster {k} has {used} units, room for {room}")
        return found


# =============================================================================
# Cluster geometry
# =============================================================================

def cluster_of_site(site, site_columns, site_rows, columns, rows):
    return (site.row * rows // site_rows) * columns + site.column * columns // site_columns


def cluster_sites(sites, columns, rows):
    """Sites of each cluster, in the cluster order of cluster_of_site."""
    site_columns = 1 + max(site.column for site in sites)
    site_rows = 1 + max(site.row for site in sites)
    grouped = defaultdict(list)
    for site in sites:
        grouped[cluster_of_site(site, site_columns, site_rows, columns, rows)].append(site)
    return [grouped[k] for k in range(columns * rows)]


def cluster_rect(sites):
    return (min(s.x0 for s in sites), min(s.y0 for s in sites), max(s.x1 for s in sites), max(s.y1 for s in sites))


def cluster_centre(sites):
    x0, y0, x1, y1 = cluster_rect(sites)
    return ((x0 + x1) / 2, (y0 + y1) / 2)


# =============================================================================
# Atoms and values
# =============================================================================

def atoms(graph, triples):
    """Groups of nodes that must share a cluster: the three faces of one operation, or one node."""
    groups = []
    atom_of = {}
    for node in graph.nodes:
        if node.id in atom_of:
            continue
        members = list(triples[node.id]) if node.id in triples else [node.id]
        for member in members:
            atom_of[member] = len(groups)
        groups.append(members)
    return groups, atom_of


# =============================================================================
# Partition
# =============================================================================

def partition(graph, timing, triples, counts, sites, columns=CLUSTER_COLUMNS, rows=CLUSTER_ROWS, seed=1,
              moves=PARTITION_MOVES):
    """Anneal a cluster for every operation.

    The cost of a value is the distance from its producer's cluster to
    every other cluster that reads it, and the cost of an operand on the
    bus or of an output is the distance between the engine and every
    cluster that reads or writes it. Classes with several units must fit
    their slots into whole units, at most their initial count plus one
    unit for every cluster beyond the first, and every cluster must hold
    its units on its own sites. A class with one unit moves as a whole.
    """
    rng = random.Random(seed)
    groups, atom_of = atoms(graph, triples)
    clusters = columns * rows
    site_sets = cluster_sites(sites, columns, rows)
    centres = [cluster_centre(group) for group in site_sets]
    span = [[distance(a, b) for b in centres] for a in centres]
    feed_span = [distance(FEED, centre) for centre in centres]
    even = math.ceil(ROOM_SHARE * sum(counts.values()) / clusters)
    site_room = [min(len(group), even) for group in site_sets]

    unit_class = {node.id: timing.unit_class[node.id].name for node in graph.nodes}
    shared = [name for name in counts if counts[name] > 1]
    single = [name for name in counts if counts[name] == 1]
    allowed = {name: counts[name] + clusters - 1 for name in shared}

    # Values, their producing atoms and reading atoms
    readers = defaultdict(Counter)      # value -> Counter(atom)
    home = {}                           # value -> producing atom
    feeds = defaultdict(Counter)        # bus operand -> Counter(atom)
    reads_of = defaultdict(list)        # atom -> values and operands it reads
    for node in graph.nodes:
        atom = atom_of[node.id]
        for arg in node.args:
            kind = graph.kind(arg)
            if kind == "node":
                home[arg] = atom_of[arg]
                readers[arg][atom] += 1
                reads_of[atom].append(("value", arg))
            elif kind == "carry":
                home[arg] = atom_of[graph.carry_producer(arg)]
                readers[arg][atom] += 1
                reads_of[atom].append(("value", arg))
            elif kind == "input":
                feeds[arg][atom] += 1
                reads_of[atom].append(("feed", arg))
    produced = defaultdict(list)
    for value, atom in home.items():
        produced[atom].append(value)
    output_count = Counter(atom_of[source] for source in graph.outputs.values() if source in atom_of)

    atom_class = [unit_class[members[0]] for members in groups]
    atom_slots = [len(members) for members in groups]
    class_atoms = defaultdict(list)
    for index, name in enumerate(atom_class):
        class_atoms[name].append(index)

    # Initial clusters: single-unit classes spread, the rest dealt round
    part = [0] * len(groups)
    for rank, name in enumerate(single):
        for index in class_atoms[name]:
            part[index] = rank % clusters
    order = [i for i, name in enumerate(atom_class) if name in shared]
    rng.shuffle(order)
    for rank, index in enumerate(order):
        part[index] = rank % clusters

    reach = defaultdict(Counter)        # value -> Counter(cluster of readers)
    feed_reach = defaultdict(Counter)
    for value, counter in readers.items():
        for atom, count in counter.items():
            reach[value][part[atom]] += count
    for operand, counter in feeds.items():
        for atom, count in counter.items():
            feed_reach[operand][part[atom]] += count
    slots = defaultdict(lambda: [0] * clusters)
    for index, name in enumerate(atom_class):
        slots[name][part[index]] += atom_slots[index]

    def value_cost(value):
        origin = part[home[value]]
        return sum(span[origin][k] for k, count in reach[value].items() if count and k != origin)

    def feed_cost(operand):
        return sum(feed_span[k] for k, count in feed_reach[operand].items() if count)

    def units_of(name, k):
        return math.ceil(slots[name][k] / II) if name in shared else (1 if part[class_atoms[name][0]] == k else 0)

    def penalty():
        total = 0.0
        for name in shared:
            total += UNIT_WEIGHT * max(0, sum(units_of(name, k) for k in range(clusters)) - allowed[name])
        for k in range(clusters):
            used = sum(units_of(name, k) for name in counts)
            total += SITE_WEIGHT * max(0, used - site_room[k])
        return total

    def local_cost(moved):
        values = set()
        operands = set()
        cost = 0.0
        for atom in moved:
            values.update(produced[atom])
            for kind, name in reads_of[atom]:
                (values if kind == "value" else operands).add(name)
            cost += output_count[atom] * feed_span[part[atom]]
        cost += sum(value_cost(v) for v in values) + sum(feed_cost(o) for o in operands)
        return cost

    def assign(moved, target):
        for atom in moved:
            origin = part[atom]
            if origin == target:
                continue
            for kind, name in reads_of[atom]:
                table = reach if kind == "value" else feed_reach
                table[name][origin] -= 1
                table[name][target] += 1
            slots[atom_class[atom]][origin] -= atom_slots[atom]
            slots[atom_class[atom]][target] += atom_slots[atom]
            part[atom] = target

    def total_cost():
        return (sum(value_cost(v) for v in home) + sum(feed_cost(o) for o in feeds)
                + sum(output_count[a] * feed_span[part[a]] for a in output_count) + penalty())

    temperature = PARTITION_START
    cooling = (PARTITION_END / PARTITION_START) ** (1.0 / max(1, moves))
    for _ in range(moves):
        temperature *= cooling
        if single and rng.random() < 0.02:
            moved = class_atoms[rng.choice(single)]
        else:
            moved = [rng.choice(order)]
        origin = part[moved[0]]
        target = rng.randrange(clusters - 1)
        target += target >= origin
        before = local_cost(moved) + penalty()
        assign(moved, target)
        delta = local_cost(moved) + penalty() - before
        if delta <= 0 or rng.random() < math.exp(-delta / temperature):
            continue
        assign(moved, origin)

    if penalty() > 0:
        raise ClusterError("cluster partition left a class over its units or a cluster over its sites")

    units = {name: [units_of(name, k) for k in range(clusters)] for name in counts}
    cut = sum(1 for value in home for k, count in reach[value].items() if count and k != part[home[value]])
    copies = sum(1 for operand in feeds for k, count in feed_reach[operand].items() if count)
    of_node = {member: part[atom_of[member]] for members in groups for member in members}
    figures = {"cost": total_cost(), "cut": cut, "feed_copies": copies, "feed_operands": len(feeds),
               "values": len(home)}
    return Clustering(columns, rows, of_node, units, site_sets, figures, allowed, site_room)

# -----------------------------------------------------------------------------
# schedule.py
# Modulo scheduling at II = 8 and unit binding
# -----------------------------------------------------------------------------

import math
import random
from collections import Counter, defaultdict
from dataclasses import dataclass, field

from .cost import II, WORD, mux_weight
from .graph import COMMUTATIVE, FLUX_OUTPUTS, RESULT_OUTPUTS, op_classes
from .cluster import CLUSTER_COLUMNS, CLUSTER_ROWS, PARTITION_MOVES, ClusterError, partition
from .sites import FEED, MULTIPLIER_BITS, distance, dsp_distance, move_to_site, site_grid
from .storage import BUS_LAST, StorageError, layout_value

# Each class starts with the fewest units that hold its operations and gains
# one only when the values do not fit the delay lines. A fill of 0.9 gave four
# more adders and four more multipliers with the same multiplexer cost.
SLOT_FILL = 1.0
MAX_LATENCY = 400

# The y and z faces start one and two cycles after the x face, so that the
# same operation of the three faces lands in three phases and can share a unit.
FACE_OFFSET = {"flux_x": 0, "flux_y": 1, "flux_z": 2, "cell": 0}
ANNEAL_MOVES = 150000

# Weight of one operand read that cannot share a multiplexer input, against
# storage weights in flip-flop bits. A 26-bit input costs about 13 LUT4.
SHARING_WEIGHT = 30.0

# Binding weight of one bit carried one tile. A multiplexer weight of 100 is
# 26 LUT4, so a LUT4 trades against about 55 bit-tiles. Weights of 0.2 and 0.4
# cut little more wire and cost 9 to 13% more multiplexer LUT4.
WIRE_WEIGHT = 0.07
SITE_MOVE_SHARE = 0.3
ANNEAL_START = 3.0
ANNEAL_END = 0.2


class ScheduleError(RuntimeError):
    pass


@dataclass
class Schedule:
    counts: dict
    times: dict
    flux_stage: int
    latency: int
    layouts: dict = field(default_factory=dict)
    units: dict = field(default_factory=dict)      # node -> (class, index)
    sources: dict = field(default_factory=dict)    # node -> operand elements after any swap
    sites: dict = field(default_factory=dict)      # (class, index) -> Site
    clusters: dict = field(default_factory=dict)   # (class, index) -> cluster
    clustering: object = None


# =============================================================================
# Timing helpers
# =============================================================================

class Timing:
    def __init__(self, graph, units, operand_stage=1):
        self.graph = graph
        classes = op_classes(units)
        self.unit_class = {node.id: classes[node.op] for node in graph.nodes}
        self.resource = {node.id: classes[node.op].name for node in graph.nodes}
        self.operand_stage = operand_stage
        self.latency = {node.id: classes[node.op].latency + operand_stage for node in graph.nodes}
        self.consumers = defaultdict(list)
        for node in graph.nodes:
            for arg in node.args:
                self.consumers[arg].append(node.id)
        self.carried_by_producer = defaultdict(list)
        for carried in graph.carry:
            self.carried_by_producer[graph.carry_producer(carried)].append(carried)

    def producer(self, arg):
        """Node whose result (or carry stage) an operand waits for, if any."""
        kind = self.graph.kind(arg)
        if kind == "node":
            return arg
        if kind == "carry":
            return self.graph.carry_producer(arg)
        return None

    def write_edge(self, name, times):
        kind = self.graph.kind(name)
        if kind == "node":
            return times[name] + self.latency[name]
        if kind == "carry":
            producer = self.graph.carry_producer(name)
            return times[producer] + self.latency[producer]
        if kind == "input":
            return BUS_LAST
        return None

    def ready(self, name, times):
        edge = self.write_edge(name, times)
        if edge is None or self.graph.kind(name) == "input":
            return 0
        return edge + 1

    def uses(self, name, times, flux_stage, latency):
        cycles = [times[consumer] for consumer in self.consumers.get(name, [])]
        for output, source in self.graph.outputs.items():
            if source == name:
                cycles.append(flux_stage if output in FLUX_OUTPUTS else latency)
        return cycles


def initial_counts(graph, units):
    classes = op_classes(units)
    per_class = Counter(classes[node.op].name for node in graph.nodes)
    return {name: max(1, math.ceil(per_class[name] / (II * SLOT_FILL))) for name in units if per_class[name]}


# =============================================================================
# List scheduling on the modulo reservation table
# =============================================================================

def list_schedule(graph, timing, counts):
    triples = face_triples(graph)
    wanted = {}
    heights = {}
    for node in reversed(graph.nodes):
        below = [heights[c] for c in timing.consumers.get(node.id, [])]
        for carried in timing.carried_by_producer.get(node.id, []):
            below += [heights[c] for c in timing.consumers.get(carried, [])]
        heights[node.id] = timing.latency[node.id] + 1 + max(below, default=0)

    waiting = {}
    for node in graph.nodes:
        waiting[node.id] = {timing.producer(arg) for arg in node.args} - {None}
    dependents = defaultdict(set)
    for node_id, producers in waiting.items():
        for producer in producers:
            dependents[producer].add(node_id)

    times = {}
    table = defaultdict(Counter)
    ready = {node_id for node_id, producers in waiting.items() if not producers}
    earliest = {node_id: FACE_OFFSET.get(graph.node_by_id[node_id].group, 0) for node_id in ready}
    cycle = 0
    while len(times) < len(graph.nodes):
        if cycle > MAX_LATENCY:
            raise ScheduleError("list scheduling ran past the latency limit (a dependency cycle through a carry?)")
        candidates = sorted((n for n in ready if earliest[n] <= cycle),
                            key=lambda n: (wanted.get(n) != cycle, -heights[n], graph.node_by_id[n].index))
        for node_id in candidates:
            name = timing.resource[node_id]
            if table[name][cycle % II] >= counts[name]:
                continue
            table[name][cycle % II] += 1
            times[node_id] = cycle
            ready.discard(node_id)
            if node_id in triples and triples[node_id][0] == node_id:
                wanted[triples[node_id][1]] = cycle + 1
                wanted[triples[node_id][2]] = cycle + 2
            for dependent in dependents[node_id]:
                waiting[dependent].discard(node_id)
                if not waiting[dependent]:
                    ready.add(dependent)
                    node = graph.node_by_id[dependent]
                    earliest[dependent] = max([timing.ready(arg, times) for arg in node.args]
                                              + [FACE_OFFSET.get(node.group, 0)])
        cycle += 1
    return times, table


def stages(graph, timing, times):
    flux_stage = 1 + max(times[graph.outputs[name]] + timing.latency[graph.outputs[name]] for name in FLUX_OUTPUTS)
    results = max(times[graph.outputs[name]] + timing.latency[graph.outputs[name]] for name in RESULT_OUTPUTS)
    everything = max(times[n] + timing.latency[n] for n in times)
    return flux_stage, 1 + max(results, everything)


# =============================================================================
# Storage-driven move pass
# =============================================================================

def layout_weight(graph, timing, name, times, flux_stage, latency):
    kind = graph.kind(name)
    if kind == "const":
        return 0.0
    uses = timing.uses(name, times, flux_stage, latency)
    if not uses:
        return 0.0
    try:
        return layout_value(name, kind, timing.write_edge(name, times), uses).weight()
    except StorageError:
        return float("inf")


def improve_storage(graph, timing, counts, times, table, flux_stage, latency, passes=6):
    """Move operations within their slack to cut storage and spread repeated operand reads.

    Reads of one operand by one unit class in different phases can come
    through one multiplexer input of one unit, reads in the same phase cannot.
    The busiest phase of each (class, operand) pair is therefore a lower bound
    on that operand's multiplexer inputs, and the pass keeps it small. The
    three faces' copies of an operation move together while they are one
    cycle apart, so that they stay in neighbouring phases of one unit.
    """
    triples = face_triples(graph)
    reads = defaultdict(Counter)
    for node in graph.nodes:
        name = timing.resource[node.id]
        for arg in node.args:
            reads[(name, arg)][times[node.id] % II] += 1

    def busiest(key):
        return max(reads[key].values(), default=0)

    def bounds(node_id):
        node = graph.node_by_id[node_id]
        own_latency = timing.latency[node_id]
        low = max(timing.ready(arg, times) for arg in node.args)
        high = latency - 1 - own_latency
        for consumer in timing.consumers.get(node_id, []):
            high = min(high, times[consumer] - own_latency - 1)
        for carried in timing.carried_by_producer.get(node_id, []):
            for consumer in timing.consumers.get(carried, []):
                high = min(high, times[consumer] - own_latency - 1)
        for output, source in graph.outputs.items():
            if source == node_id:
                stage = flux_stage if output in FLUX_OUTPUTS else latency
                high = min(high, stage - 1 - own_latency)
        return low, high

    def aligned(trio):
        return times[trio[1]] == times[trio[0]] + 1 and times[trio[2]] == times[trio[0]] + 2

    def groups():
        seen = set()
        for node in graph.nodes:
            if node.id in seen:
                continue
            trio = triples.get(node.id)
            if trio and aligned(trio):
                seen.update(trio)
                yield list(trio)
            else:
                seen.add(node.id)
                yield [node.id]

    def shift(members, delta):
        for node_id in members:
            name = timing.resource[node_id]
            for arg in graph.node_by_id[node_id].args:
                reads[(name, arg)][times[node_id] % II] -= 1
                reads[(name, arg)][(times[node_id] + delta) % II] += 1
            table[name][times[node_id] % II] -= 1
            table[name][(times[node_id] + delta) % II] += 1
        for node_id in members:
            times[node_id] += delta

    for pass_index in range(passes):
        moved = 0
        group_list = list(groups())
        if pass_index % 2 == 0:
            group_list.reverse()
        for members in group_list:
            limits = [bounds(n) for n in members]
            lowest = max(low - times[n] for n, (low, _) in zip(members, limits))
            highest = min(high - times[n] for n, (_, high) in zip(members, limits))
            touched = []
            keys = set()
            for node_id in members:
                node = graph.node_by_id[node_id]
                touched += [node_id] + [a for a in node.args if graph.kind(a) != "const"]
                touched += timing.carried_by_producer.get(node_id, [])
                keys |= {(timing.resource[node_id], arg) for arg in node.args}
            touched = list(dict.fromkeys(touched))

            def weight():
                total = sum(layout_weight(graph, timing, n, times, flux_stage, latency) for n in touched)
                return total + SHARING_WEIGHT * sum(busiest(key) for key in keys)

            def fits():
                return all(table[name][phase] <= counts[name] for name, phase in
                           ((timing.resource[n], times[n] % II) for n in members))

            best, best_weight = 0, weight()
            for delta in range(lowest, highest + 1):
                if delta == 0:
                    continue
                shift(members, delta)
                if fits():
                    candidate = weight()
                    if candidate < best_weight - 1e-9:
                        best, best_weight = delta, candidate
                shift(members, -delta)
            if best:
                shift(members, best)
                moved += 1
        if not moved:
            break


# =============================================================================
# Layouts of every value
# =============================================================================

def build_layouts(graph, timing, times, flux_stage, latency):
    layouts = {}
    for name in list(graph.inputs) + [node.id for node in graph.nodes]:
        kind = graph.kind(name)
        uses = timing.uses(name, times, flux_stage, latency)
        if not uses and kind != "node":
            continue
        layouts[name] = layout_value(name, kind, timing.write_edge(name, times), uses)
    return layouts


# =============================================================================
# Binding
# =============================================================================

def face_roles(graph):
    """Rank of each node among the nodes of its group with the same operation.

    The three faces are built by the same code, so equal ranks mark the same
    operation of the three faces.
    """
    rank = Counter()
    roles = {}
    for node in graph.nodes:
        rank[(node.group, node.op)] += 1
        roles[node.id] = (node.op, rank[(node.group, node.op)]) if node.group != "cell" else None
    return roles


def face_triples(graph):
    """The same operation of the x, y and z faces, where their operands correspond too."""
    roles = face_roles(graph)
    by_role = defaultdict(dict)
    for node in graph.nodes:
        if roles[node.id]:
            by_role[roles[node.id]][node.group] = node.id
    triples = {}
    for members in by_role.values():
        if len(members) != 3:
            continue
        trio = (members["flux_x"], members["flux_y"], members["flux_z"])
        nodes = [graph.node_by_id[n] for n in trio]
        aligned = True
        for args in zip(*(node.args for node in nodes)):
            produced = [a in graph.node_by_id for a in args]
            if any(produced) and (not all(produced) or len({roles[a] for a in args}) != 1):
                aligned = False
        if aligned:
            for member in trio:
                triples[member] = trio
    return triples


class Binder:
    """Binds every operation to a unit and every unit to a site, all classes together.

    A read of a unit result within eight cycles comes from a tap of the
    producing unit's tap line, so its multiplexer input depends on where the
    producer is bound. Moving an operation therefore changes the inputs of
    its consumers' ports as well as its own.

    Each unit also has a virtual site, and every distinct source of a port
    costs its 26 bits times the distance from the source's site. A stored
    unit result sits with its producer, and the operand bus, the outputs and
    the carried-flux memories with the engine at FEED. Binding moves and site
    exchanges are annealed together against multiplexer and wire weight.
    """

    def __init__(self, graph, timing, schedule, seed=1, wire_weight=WIRE_WEIGHT, site_share=SITE_MOVE_SHARE,
                 start=ANNEAL_START, end=ANNEAL_END, clustering=None):
        self.clustering = clustering
        self.graph = graph
        self.timing = timing
        self.schedule = schedule
        self.rng = random.Random(seed)
        self.roles = face_roles(graph)
        self.moves = ANNEAL_MOVES
        self.wire_weight = wire_weight
        self.site_share = site_share
        self.start = start
        self.end = end

    def operand_refs(self, node_id):
        node = self.graph.node_by_id[node_id]
        cycle = self.schedule.times[node_id]
        refs = []
        for arg in node.args:
            if self.graph.kind(arg) == "const":
                refs.append((arg, "const"))
                continue
            element = self.schedule.layouts[arg].element(cycle)
            if element.startswith("tap"):
                refs.append(("tap", arg, int(element[3:])))
            else:
                refs.append((arg, element))
        return refs

    def producer_of(self, ref):
        """Node whose unit holds the source of an operand, if any."""
        if ref[0] == "tap":
            return ref[1]
        kind = self.graph.kind(ref[0])
        if kind == "node":
            return ref[0]
        if kind == "carry":
            return self.graph.carry_producer(ref[0])
        return None

    def bind(self, counts):
        graph, times = self.graph, self.schedule.times
        ops = sorted((node.id for node in graph.nodes), key=lambda n: (times[n], graph.node_by_id[n].index))
        unit_class = {n: self.timing.unit_class[n].name for n in ops}
        class_multipliers = {self.timing.unit_class[n].name: self.timing.unit_class[n].multipliers for n in ops}
        options = {}
        for node_id in ops:
            refs = self.operand_refs(node_id)
            choice = [tuple(refs)]
            if graph.node_by_id[node_id].op in COMMUTATIVE and refs[0] != refs[1]:
                choice.append((refs[1], refs[0]))
            options[node_id] = choice
        producer = {}
        readers = defaultdict(set)
        for node_id in ops:
            for ref in options[node_id][0]:
                origin = self.producer_of(ref)
                producer[ref] = origin
                if origin is not None:
                    readers[origin].add(node_id)
        output_count = Counter(graph.outputs.values())

        units = [(name, index) for name in counts for index in range(counts[name])]
        occupant = {unit: [None] * II for unit in units}
        port_sources = {unit: [Counter(), Counter()] for unit in units}
        unit_of = {}
        swap = {}

        # Units of a class are numbered cluster by cluster
        clustering = self.clustering
        cluster_of = {unit: 0 for unit in units}
        node_cluster = {node_id: 0 for node_id in ops}
        if clustering:
            for name in counts:
                index = 0
                for k, number in enumerate(clustering.units[name]):
                    for _ in range(number):
                        cluster_of[(name, index)] = k
                        index += 1
            node_cluster = dict(clustering.of_node)
        pool = defaultdict(list)
        for unit in units:
            pool[(unit[0], cluster_of[unit])].append(unit)

        # Sites nearest the engine go first, in unit order
        site_sets = clustering.site_sets if clustering else [site_grid(len(units))]
        sites = [site for group in site_sets for site in group]
        site_cluster = {site: k for k, group in enumerate(site_sets) for site in group}
        site_of = {}
        for k, group in enumerate(site_sets):
            nearest = sorted(group, key=lambda site: (distance(site.centre, FEED), site.row, site.column))
            members = [unit for unit in units if cluster_of[unit] == k]
            if len(members) > len(nearest):
                raise ScheduleError(f"cluster {k} has {len(members)} units and {len(nearest)} sites")
            site_of.update(zip(members, nearest))
        holder = {site: unit for unit, site in site_of.items()}
        anchored = defaultdict(Counter)

        def resolve(ref):
            origin = producer[ref]
            if ref[0] == "tap":
                unit = unit_of.get(origin)
                return ("tap", unit, ref[2]) if unit else ("tap?", ref[1], ref[2])
            if origin is not None:
                return ref + (unit_of.get(origin),)
            return ref

        def anchor(key):
            if key[0] == "tap":
                return key[1]
            if key[0] == "tap?" or key[1] == "const":
                return None
            if len(key) == 3:
                return key[2]
            return "feed"

        def add_keys(node_id):
            unit = unit_of[node_id]
            for port, ref in enumerate(options[node_id][swap[node_id]]):
                key = resolve(ref)
                counter = port_sources[unit][port]
                if not counter[key]:
                    origin = anchor(key)
                    if origin not in (None, "feed"):
                        anchored[origin][unit] += 1
                counter[key] += 1

        def remove_keys(node_id):
            unit = unit_of[node_id]
            for port, ref in enumerate(options[node_id][swap[node_id]]):
                key = resolve(ref)
                counter = port_sources[unit][port]
                counter[key] -= 1
                if not counter[key]:
                    del counter[key]
                    origin = anchor(key)
                    if origin not in (None, "feed"):
                        anchored[origin][unit] -= 1
                        if not anchored[origin][unit]:
                            del anchored[origin][unit]

        def unit_weight(unit):
            mux = sum(mux_weight(max(len(counter), 1)) for counter in port_sources[unit])
            if not self.wire_weight:
                return mux
            here = site_of[unit].centre
            wire = 0.0
            for counter in port_sources[unit]:
                for key in counter:
                    origin = anchor(key)
                    if origin is not None:
                        wire += distance(FEED if origin == "feed" else site_of[origin].centre, here)
            outputs = sum(output_count[n] for n in occupant[unit] if n is not None)
            extra = WORD * outputs * distance(here, FEED)
            extra += MULTIPLIER_BITS * class_multipliers.get(unit[0], 0) * dsp_distance(here)
            return mux + self.wire_weight * (WORD * wire + extra)

        weight_of = {}

        def affected(nodes):
            related = set()
            for node_id in nodes:
                if node_id is None:
                    continue
                related.add(node_id)
                related |= {c for c in readers[node_id] if c in unit_of}
            return related

        def relocate(changes):
            """Apply (node, unit, option) changes; returns the weight change."""
            movers = [node_id for node_id, _, _ in changes]
            related = affected(movers)
            units_touched = {unit_of[n] for n in related if n in unit_of} | {unit for _, unit, _ in changes}
            # Weights are summed in unit order, because float sums in set order
            # would differ between runs and change the accepted moves.
            units_touched = sorted(units_touched)
            before = sum(weight_of[u] for u in units_touched)
            for node_id in related:
                if node_id in unit_of:
                    remove_keys(node_id)
            for node_id, unit, option in changes:
                old = unit_of.get(node_id)
                if old is not None and occupant[old][times[node_id] % II] == node_id:
                    occupant[old][times[node_id] % II] = None
            for node_id, unit, option in changes:
                unit_of[node_id] = unit
                swap[node_id] = option
                occupant[unit][times[node_id] % II] = node_id
            for node_id in related | set(movers):
                add_keys(node_id)
            after = 0.0
            for unit in units_touched:
                weight_of[unit] = unit_weight(unit)
                after += weight_of[unit]
            return after - before

        def exchange(unit, target):
            """Move a unit to a site, swapping with its holder; returns the weight change."""
            other = holder.get(target)
            touched = {unit} | set(anchored[unit])
            if other:
                touched |= {other} | set(anchored[other])
            touched = sorted(touched)
            before = sum(weight_of[u] for u in touched)
            move_to_site(site_of, holder, unit, target)
            after = 0.0
            for member in touched:
                weight_of[member] = unit_weight(member)
                after += weight_of[member]
            return after - before

        # Greedy placement in time order, so producers are bound before their readers.
        # An aligned triple of face operations takes three phases of one unit.
        triples = face_triples(graph)
        for node_id in ops:
            if node_id in unit_of:
                continue
            trio = triples.get(node_id)
            if trio and trio[0] == node_id and times[trio[1]] == times[node_id] + 1 \
                    and times[trio[2]] == times[node_id] + 2:
                members = list(trio)
            else:
                members = [node_id]
            name = unit_class[node_id]
            best = None
            for unit in pool[(name, node_cluster[node_id])]:
                index = unit[1]
                if any(occupant[unit][times[m] % II] is not None for m in members):
                    continue
                delta = 0
                for member in members:
                    option = 0
                    for port, ref in enumerate(options[member][option]):
                        counter = port_sources[unit][port]
                        if resolve(ref) not in counter:
                            delta += mux_weight(len(counter) + 1) - mux_weight(max(len(counter), 1))
                key = (delta, index)
                if best is None or key < best[0]:
                    best = (key, unit)
            if best is None:
                members = [node_id]
                phase = times[node_id] % II
                best = (None, next(u for u in pool[(name, node_cluster[node_id])] if occupant[u][phase] is None))
            for member in members:
                unit_of[member] = best[1]
                swap[member] = 0
                occupant[best[1]][times[member] % II] = member
                add_keys(member)
        for unit in units:
            weight_of[unit] = unit_weight(unit)

        # Annealing over exchanges of one or three neighbouring phases, operand
        # order and unit sites
        movable = [key for key in pool if len(pool[key]) > 1]
        weights = [len(pool[key]) for key in movable]
        moves = self.moves * len(units) // 40
        if self.site_share:
            moves = int(moves / (1.0 - self.site_share))
        temperature = self.start
        cooling = (self.end / temperature) ** (1.0 / max(1, moves))
        columns = 1 + max(site.column for site in sites)
        rows = 1 + max(site.row for site in sites)
        site_at = {(site.column, site.row): site for site in sites}
        for _ in range(moves if movable else 0):
            temperature *= cooling
            if self.site_share and self.rng.random() < self.site_share:
                unit = self.rng.choice(units)
                here = site_of[unit]
                reach = 1 if self.rng.random() < 0.5 else max(columns, rows)
                column = min(columns - 1, max(0, here.column + self.rng.randint(-reach, reach)))
                row = min(rows - 1, max(0, here.row + self.rng.randint(-reach, reach)))
                target = site_at[(column, row)]
                if site_cluster[target] != cluster_of[unit]:
                    target = self.rng.choice(site_sets[cluster_of[unit]])
                if target is here:
                    continue
                delta = exchange(unit, target)
                if delta <= 0 or self.rng.random() < math.exp(-delta / temperature):
                    continue
                exchange(unit, here)
                continue
            key = self.rng.choices(movable, weights)[0]
            first, second = self.rng.sample(pool[key], 2)
            start = self.rng.randrange(II)
            width = 3 if self.rng.random() < 0.5 else 1
            undo = []
            changes = []
            for phase in ((start + k) % II for k in range(width)):
                a, b = occupant[first][phase], occupant[second][phase]
                if a:
                    undo.append((a, first, swap[a]))
                    changes.append((a, second, self.rng.randrange(len(options[a]))))
                if b:
                    undo.append((b, second, swap[b]))
                    changes.append((b, first, self.rng.randrange(len(options[b]))))
            if not changes:
                continue
            delta = relocate(changes)
            if delta <= 0 or self.rng.random() < math.exp(-delta / temperature):
                continue
            relocate(undo)

        # Cached weights against a fresh sum, to catch a move that missed a unit
        fresh = sum(unit_weight(unit) for unit in units)
        cached = sum(weight_of[unit] for unit in units)
        if abs(fresh - cached) > 1e-6 * max(1.0, fresh):
            raise ScheduleError(f"binder weight cache drifted: {cached:.1f} against {fresh:.1f}")

        for node_id in ops:
            name, index = unit_of[node_id]
            self.schedule.units[node_id] = (name, index)
            self.schedule.sources[node_id] = list(options[node_id][swap[node_id]])
        self.schedule.sites = dict(site_of)
        self.schedule.clusters = dict(cluster_of)


# =============================================================================
# Top level
# =============================================================================

def compile_schedule(graph, units, counts=None, seed=1, operand_stage=1, binding=None,
                     clusters=(CLUSTER_COLUMNS, CLUSTER_ROWS), partition_moves=PARTITION_MOVES):
    """Schedule and bind a graph. With operand_stage 1 every unit input is registered after its multiplexer."""
    timing = Timing(graph, units, operand_stage)
    counts = dict(counts or initial_counts(graph, units))

    # Clusters, each class's units in a cluster scheduled as a resource of their own
    clustering = None
    limits = dict(counts)
    if clusters[0] * clusters[1] > 1:
        spare = clusters[0] * clusters[1] - 1
        sites = site_grid(sum(counts.values()) + spare * sum(1 for n in counts if counts[n] > 1))
        clustering = partition(graph, timing, face_triples(graph), counts, sites, *clusters, seed=seed,
                               moves=partition_moves)
        timing.resource = {node.id: (timing.unit_class[node.id].name, clustering.of_node[node.id])
                           for node in graph.nodes}
        limits = {(name, k): number for name, numbers in clustering.units.items()
                  for k, number in enumerate(numbers) if number}

    for _ in range(64):
        times, table = list_schedule(graph, timing, limits)
        flux_stage, latency = stages(graph, timing, times)
        improve_storage(graph, timing, limits, times, table, flux_stage, latency)
        try:
            layouts = build_layouts(graph, timing, times, flux_stage, latency)
            break
        except StorageError:
            # Raise the resource with the fullest slots and try again
            fullest = max(limits, key=lambda name: sum(table[name].values()) / (II * limits[name]))
            limits[fullest] += 1
            if clustering:
                clustering.units[fullest[0]][fullest[1]] += 1
    else:
        raise ScheduleError("no schedule at II = 8 whose values fit the delay lines")

    if clustering:
        # Units added for storage must still keep the partition's limits
        breaches = clustering.breaches()
        if breaches:
            raise ClusterError("units added for storage break the cluster limits: " + "; ".join(breaches))
        counts = {name: sum(numbers) for name, numbers in clustering.units.items()}
    else:
        counts = limits
    schedule = Schedule(counts, times, flux_stage, latency, layouts, clustering=clustering)
    Binder(graph, timing, schedule, seed, clustering=clustering, **(binding or {})).bind(counts)
    return schedule, timing

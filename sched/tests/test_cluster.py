# -----------------------------------------------------------------------------
# test_cluster.py
# Cluster partition, site table and floorplan tests
# -----------------------------------------------------------------------------

import copy
import json
import math
import re
import runpy
from collections import Counter, defaultdict
from itertools import combinations

import pytest

from sched.cost import II
from sched.emit import emit_datapath, emit_package
from sched.graph import op_classes
from sched.plan import input_storage_clusters, operand_readers
from sched.report import write_report
from sched.schedule import face_triples
from sched.sites import plan_connections, site_table

from helpers import REPO, compiled

QUARTERS = [(18, 0, 71, 47), (72, 0, 125, 47), (18, 48, 71, 94), (72, 48, 125, 94)]
CLUSTERS = len(QUARTERS)
ONE_UNIT_CLASSES = ("RCP", "SQRT", "EOS")
ROOM_SHARE = 1.0
CLUSTER_SITES = 24
MARGIN = 4

# LUT and flip-flop sites of the LFE5U-85F lie in tile columns 2 to 124 and
# rows 2 to 93 (nextpnr-ecp5 chip database). A region edge clipped to tile 0
# or to tile 1 therefore holds the same cells.
SLICE_AREA = (2, 2, 124, 93)

SITE_TABLE = "rtl/generated/euler_dp_sites.json"
FLOORPLAN = REPO / "syn" / "floorplan.py"
CROSSING = re.compile(r"Of the (\d+) port\s+sources that another unit writes, (\d+) cross from one cluster to another")


# =============================================================================
# Geometry
# =============================================================================

def holds(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def overlap(first, second):
    return not (first[2] < second[0] or second[2] < first[0] or first[3] < second[1] or second[3] < first[1])


def clip(rect, bounds):
    return (max(rect[0], bounds[0]), max(rect[1], bounds[1]), min(rect[2], bounds[2]), min(rect[3], bounds[3]))


def widen(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def site_rect(site):
    return (site.x0, site.y0, site.x1, site.y1)


def quarter_of(rect):
    found = [k for k, quarter in enumerate(QUARTERS) if holds(quarter, rect)]
    return found[0] if len(found) == 1 else None


# =============================================================================
# Plan checks
# =============================================================================

def holders(plan):
    placed = defaultdict(list)
    for unit in plan.units:
        for slot in unit.ops:
            placed[slot.node].append(unit)
    return placed


def region_problems(graph, plan):
    problems = []
    regions = [tuple(rect) for rect in plan.cluster_regions]
    if sorted(regions) != sorted(QUARTERS):
        problems.append(f"cluster rectangles {regions} are not the four quarters")
    for (i, first), (j, second) in combinations(enumerate(regions), 2):
        if overlap(first, second):
            problems.append(f"clusters {i} and {j} overlap")

    placed = holders(plan)
    for node in graph.nodes:
        if len(placed[node.id]) != 1:
            problems.append(f"{node.id} is on {len(placed[node.id])} units")

    for unit in plan.units:
        cluster = plan.clusters.get(unit.name)
        rect = site_rect(plan.sites[unit.name])
        if cluster not in range(len(regions)):
            problems.append(f"{unit.name} has no cluster")
            continue
        if not holds(regions[cluster], rect):
            problems.append(f"{unit.name} site {rect} lies outside cluster {cluster}")
        if sum(holds(region, rect) for region in regions) != 1:
            problems.append(f"{unit.name} site {rect} is not in exactly one cluster")
    return problems


def partition_problems(graph, units, schedule, plan):
    problems = []
    placed = holders(plan)
    cluster_of = {node: plan.clusters[found[0].name] for node, found in placed.items() if len(found) == 1}

    # Operations on units of their own cluster
    for node in graph.nodes:
        if schedule.clustering.of_node[node.id] != cluster_of.get(node.id):
            problems.append(f"{node.id} is in cluster {schedule.clustering.of_node[node.id]} but on a unit "
                            f"of cluster {cluster_of.get(node.id)}")

    # Face triples
    for triple in set(face_triples(graph).values()):
        clusters = {cluster_of.get(node) for node in triple}
        if len(clusters) != 1:
            problems.append(f"face triple {triple} spans clusters {sorted(clusters, key=str)}")

    # One-unit classes
    classes = op_classes(units)
    for name in ONE_UNIT_CLASSES:
        members = [unit for unit in plan.units if unit.unit_class == name]
        if len(members) != 1:
            continue
        for node in graph.nodes:
            if classes[node.op].name == name and placed[node.id] != members:
                problems.append(f"{node.id} is not on {members[0].name}, the only {name} unit")
    return problems


def count_problems(graph, units, schedule, plan):
    problems = []
    classes = op_classes(units)
    operations = Counter(classes[node.op].name for node in graph.nodes)
    initial = {name: math.ceil(count / II) for name, count in operations.items()}
    room = min(math.ceil(ROOM_SHARE * sum(initial.values()) / CLUSTERS), CLUSTER_SITES)

    # Units per class
    per_class = Counter(unit.unit_class for unit in plan.units)
    for name, count in per_class.items():
        limit = 1 if name in ONE_UNIT_CLASSES and initial[name] == 1 else initial[name] + CLUSTERS - 1
        if count > limit:
            problems.append(f"{name} has {count} units, limit {limit}")

    # Units per cluster
    per_cluster = Counter(plan.clusters[unit.name] for unit in plan.units)
    for cluster, count in per_cluster.items():
        if count > room:
            problems.append(f"cluster {cluster} holds {count} units, limit {room}")

    # Slots of each class in each cluster
    slots = Counter()
    phases = Counter()
    for node in graph.nodes:
        key = (classes[node.op].name, schedule.clustering.of_node[node.id])
        slots[key] += 1
        phases[key + (schedule.times[node.id] % II,)] += 1
    members = Counter((unit.unit_class, plan.clusters[unit.name]) for unit in plan.units)
    for key, count in slots.items():
        if members[key] < math.ceil(count / II):
            problems.append(f"{key[0]} in cluster {key[1]} has {count} slots on {members[key]} units")
    for (name, cluster, phase), count in phases.items():
        if count > members[(name, cluster)]:
            problems.append(f"{name} in cluster {cluster} has {count} operations in phase {phase}")
    return problems, room


def crossings(graph, plan):
    """Port sources written by another unit, and those whose writer's site is in another quarter."""
    connections, _ = plan_connections(graph, plan)
    quarter = {unit.name: quarter_of(site_rect(plan.sites[unit.name])) for unit in plan.units}
    written = [(reader, anchor) for reader, anchor in connections if anchor in quarter and anchor != reader]
    across = sum(1 for reader, anchor in written if quarter[reader] != quarter[anchor])
    return len(written), across


def reported_crossings(graph, units, schedule, plan, path):
    write_report(graph, units, schedule, plan, path, "test")
    found = CROSSING.search(path.read_text())
    assert found, "the report has no count of port sources crossing between clusters"
    return int(found.group(1)), int(found.group(2))


def table_problems(table, plan=None):
    problems = []
    clusters = table.get("clusters")
    if not isinstance(clusters, list):
        return ["site table has no clusters list"]
    rect_of = {entry.get("cluster"): tuple(entry.get("rect", ())) for entry in clusters}
    if len(rect_of) != len(clusters) or sorted(rect_of.values()) != sorted(QUARTERS):
        problems.append(f"site table clusters {clusters} are not the four quarters")

    for entry in table["units"]:
        if "cluster" not in entry:
            problems.append(f"{entry['unit']} has no cluster")
            continue
        if entry["cluster"] not in rect_of:
            problems.append(f"{entry['unit']} names cluster {entry['cluster']}, which is not listed")
        elif not holds(rect_of[entry["cluster"]], entry["rect"]):
            problems.append(f"{entry['unit']} rectangle {entry['rect']} lies outside cluster {entry['cluster']}")
        if plan is not None and entry["cluster"] != plan.clusters.get(entry["unit"]):
            problems.append(f"{entry['unit']} is in cluster {entry['cluster']} in the table "
                            f"and {plan.clusters.get(entry['unit'])} in the plan")

    if plan is not None:
        listed = sorted(entry["unit"] for entry in table["units"])
        if listed != sorted(unit.name for unit in plan.units):
            problems.append("site table units differ from the plan's")
        for k, region in enumerate(plan.cluster_regions):
            if rect_of.get(k) != tuple(region):
                problems.append(f"cluster {k} is {rect_of.get(k)} in the table and {tuple(region)} in the plan")
    return problems


# =============================================================================
# Kernel and synthetic graphs
# =============================================================================

@pytest.mark.parametrize("kind", ["synthetic", "kernel"])
def test_units_lie_in_quarter_clusters(kind):
    units, graph, schedule, plan = compiled(kind)
    problems = region_problems(graph, plan)
    assert not problems, "\n".join(problems[:20])


@pytest.mark.parametrize("kind", ["synthetic", "kernel"])
def test_partition_keeps_triples_and_single_units(kind):
    units, graph, schedule, plan = compiled(kind)
    assert set(face_triples(graph).values()), "graph has no aligned face triples"
    problems = partition_problems(graph, units, schedule, plan)
    assert not problems, "\n".join(problems[:20])


@pytest.mark.parametrize("kind", ["synthetic", "kernel"])
def test_unit_counts_within_limits(kind):
    units, graph, schedule, plan = compiled(kind)
    problems, room = count_problems(graph, units, schedule, plan)
    if kind == "kernel":
        assert room == 21
    assert not problems, "\n".join(problems)


@pytest.mark.parametrize("kind", ["synthetic", "kernel"])
def test_report_counts_crossing_sources(kind, tmp_path):
    units, graph, schedule, plan = compiled(kind)
    written, across = crossings(graph, plan)
    assert 0 < across < written
    assert reported_crossings(graph, units, schedule, plan, tmp_path / "report.txt") == (written, across)


@pytest.mark.parametrize("kind", ["synthetic", "kernel"])
def test_site_table_lists_clusters(kind):
    units, graph, schedule, plan = compiled(kind)
    problems = table_problems(site_table(plan), plan)
    assert not problems, "\n".join(problems)


def test_committed_site_table_lists_clusters():
    table = json.loads((REPO / SITE_TABLE).read_text())
    problems = table_problems(table)
    assert not problems, "\n".join(problems)


# =============================================================================
# Operand bus copies
# =============================================================================

BUS_READ = re.compile(r"\bin_(\w+?)_c(\d+)\b")


def bus_copy_problems(plan, datapath, package):
    """Every read of the bus in the generated text takes the copy of the reading cluster."""
    problems = []
    readers = operand_readers(plan)
    storage = input_storage_clusters(plan)
    units = {unit.name for unit in plan.units}
    lines = datapath.splitlines()

    # Copies and their package masks
    masks = {name.lower(): int(mask, 2) for name, mask in
             re.findall(r"DP_READ_(\w+)\s*=\s*\d+'b([01]+);", package)}
    declared = set()
    for name, cluster, source, index in re.findall(
            r"^  assign in_(\w+?)_c(\d+)\s*= operands\[(\d+)\]\[26\*DP_IN_(\w+) \+: 26\];$", datapath, re.M):
        declared.add((name, int(cluster)))
        if cluster != source or index.lower() != name:
            problems.append(f"in_{name}_c{cluster} is taken from operands[{source}] at {index}")
        if not (masks.get(name, 0) >> int(cluster)) & 1:
            problems.append(f"in_{name}_c{cluster} is not in the package mask of {name}")
    expected = {(name, k) for name, clusters in readers.items() for k in clusters}
    if declared != expected:
        problems.append(f"bus copies differ from the plan's readers: {sorted(declared ^ expected)[:6]}")

    # Reads inside each unit's block, value registers and delay lines
    owner = None
    for line in lines:
        label = re.fullmatch(r"  // (\w+)", line)
        delay = re.match(r"  dp_delay #.* u_(dly_\w+) \($", line)
        register = re.match(r"\s+(r_\w+)\s+<= in_", line)
        if label and label.group(1) in units:
            owner = plan.clusters[label.group(1)]
        elif delay:
            owner = storage.get(delay.group(1))
        elif line.startswith("  // ==="):
            owner = None
        if line.startswith(("  assign in_", "  logic")):
            continue
        for name, cluster in BUS_READ.findall(line):
            want = storage.get(register.group(1)) if register else owner
            if want is None:
                problems.append(f"in_{name}_c{cluster} is read outside a unit, register or delay line: {line.strip()}")
            elif int(cluster) != want:
                problems.append(f"in_{name}_c{cluster} is read in cluster {want}: {line.strip()}")
    return problems


@pytest.mark.parametrize("kind", ["synthetic", "kernel"])
def test_bus_reads_take_own_cluster_copy(kind):
    units, graph, schedule, plan = compiled(kind)
    problems = bus_copy_problems(plan, emit_datapath(plan), emit_package(plan))
    assert not problems, "\n".join(problems[:20])


def test_bus_copy_check_sees_read_from_other_cluster():
    """A multiplexer input and a delay-line write moved to another cluster's copy."""
    units, graph, schedule, plan = compiled("synthetic")
    datapath, package = emit_datapath(plan), emit_package(plan)
    readers = operand_readers(plan)
    line = next(line for line in datapath.splitlines()
                if re.fullmatch(r"\s+in_\w+_c\d+,?  // \d+", line))
    name, cluster = BUS_READ.search(line).groups()
    other = next(k for k in readers[name] if k != int(cluster)) if len(readers[name]) > 1 else (int(cluster) + 1) % 4
    planted = datapath.replace(line, line.replace(f"in_{name}_c{cluster}", f"in_{name}_c{other}"), 1)
    problems = bus_copy_problems(plan, planted, package)
    assert any(f"in_{name}_c{other} is read in cluster {cluster}" in p for p in problems), problems

    write = next(line for line in datapath.splitlines() if line.startswith("    .wdata (in_"))
    name, cluster = BUS_READ.search(write).groups()
    planted = datapath.replace(write, write.replace(f"_c{cluster})", f"_c{(int(cluster) + 1) % 4})"), 1)
    assert any("is read in cluster" in p for p in bus_copy_problems(plan, planted, package))


def test_bus_copy_check_sees_mask_without_reader():
    units, graph, schedule, plan = compiled("synthetic")
    datapath, package = emit_datapath(plan), emit_package(plan)
    mask = re.search(r"(DP_READ_\w+\s*=\s*\d+'b)([01]+);", package)
    cleared = mask.group(1) + "0" * len(mask.group(2)) + ";"
    problems = bus_copy_problems(plan, datapath, package.replace(mask.group(0), cleared, 1))
    assert any("is not in the package mask" in p for p in problems)


# =============================================================================
# Planted faults in the plan
# =============================================================================

def holder_of(plan, node_id):
    return next(unit for unit in plan.units for slot in unit.ops if slot.node == node_id)


def move_slot(plan, node_id, target):
    source = holder_of(plan, node_id)
    slot = next(slot for slot in source.ops if slot.node == node_id)
    source.ops.remove(slot)
    target.ops.append(slot)


def free_unit(plan, unit_class, phase):
    for unit in plan.units:
        if unit.unit_class == unit_class and unit.slot_at(phase) is None:
            return unit
    raise LookupError(f"no {unit_class} unit has phase {phase} free")


def exchange_slots(plan, node_id, target):
    """Put an operation on the target unit, and the target's operation of that phase in its place."""
    source = holder_of(plan, node_id)
    slot = next(slot for slot in source.ops if slot.node == node_id)
    other = target.slot_at(slot.start % II)
    source.ops.remove(slot)
    target.ops.append(slot)
    if other is not None:
        target.ops.remove(other)
        source.ops.append(other)


def test_region_check_sees_site_in_other_quarter():
    """Two units of different clusters exchange sites, then one cluster rectangle grows by a site column."""
    units, graph, schedule, plan = compiled("synthetic", fresh=True)
    first = plan.units[0]
    second = next(unit for unit in plan.units if plan.clusters[unit.name] != plan.clusters[first.name])
    plan.sites[first.name], plan.sites[second.name] = plan.sites[second.name], plan.sites[first.name]
    problems = region_problems(graph, plan)
    assert any(p.startswith(f"{first.name} site") for p in problems)
    assert any(p.startswith(f"{second.name} site") for p in problems)

    units, graph, schedule, plan = compiled("synthetic", fresh=True)
    x0, y0, x1, y1 = plan.cluster_regions[0]
    plan.cluster_regions[0] = (x0, y0, x1 + 9, y1)
    problems = region_problems(graph, plan)
    assert any("not the four quarters" in p for p in problems)
    assert any("overlap" in p for p in problems)


def test_partition_check_sees_triple_member_in_other_cluster():
    """The y-face operation of a triple changes places with an operation of a unit in another cluster."""
    units, graph, schedule, plan = compiled("synthetic", fresh=True)
    triple = sorted(set(face_triples(graph).values()))[0]
    home = holder_of(plan, triple[1])
    target = next(unit for unit in plan.units
                  if unit.unit_class == home.unit_class and plan.clusters[unit.name] != plan.clusters[home.name])
    exchange_slots(plan, triple[1], target)
    problems = partition_problems(graph, units, schedule, plan)
    assert any(p.startswith(f"{triple[1]} is in cluster") for p in problems)
    assert any(p.startswith("face triple") for p in problems)


def test_partition_check_sees_single_unit_operation_elsewhere():
    """An RCP operation is moved onto an FADD unit, and an EOS operation's partition entry changes cluster."""
    units, graph, schedule, plan = compiled("synthetic", fresh=True)
    reciprocal = next(unit for unit in plan.units if unit.unit_class == "RCP")
    node = reciprocal.ops[0].node
    target = free_unit(plan, "FADD", schedule.times[node] % II)
    move_slot(plan, node, target)
    problems = partition_problems(graph, units, schedule, plan)
    assert f"{node} is not on {reciprocal.name}, the only RCP unit" in problems

    units, graph, schedule, plan = compiled("synthetic", fresh=True)
    power = next(unit for unit in plan.units if unit.unit_class == "EOS")
    node = power.ops[0].node
    schedule.clustering.of_node[node] = (plan.clusters[power.name] + 1) % CLUSTERS
    problems = partition_problems(graph, units, schedule, plan)
    assert any(p.startswith(f"{node} is in cluster") for p in problems)


def test_count_check_sees_units_over_limits():
    """A unit moves into a full cluster, four FADD units and a second RCP unit are added, and an EOS
    operation is partitioned into a cluster without an EOS unit."""
    units, graph, schedule, plan = compiled("synthetic", fresh=True)
    problems, room = count_problems(graph, units, schedule, plan)
    assert not problems
    sizes = Counter(plan.clusters.values())
    full = next(k for k in range(CLUSTERS) if sizes[k] == room)
    mover = next(unit for unit in plan.units if plan.clusters[unit.name] != full)
    plan.clusters[mover.name] = full
    problems, _ = count_problems(graph, units, schedule, plan)
    assert f"cluster {full} holds {room + 1} units, limit {room}" in problems

    units, graph, schedule, plan = compiled("synthetic", fresh=True)
    for index in range(4):
        extra = copy.deepcopy(next(unit for unit in plan.units if unit.unit_class == "FADD"))
        extra.name, extra.ops = f"fadd_{90 + index}", []
        plan.units.append(extra)
        plan.clusters[extra.name] = index
    reciprocal = copy.deepcopy(next(unit for unit in plan.units if unit.unit_class == "RCP"))
    reciprocal.name, reciprocal.ops = "rcp_01", []
    plan.units.append(reciprocal)
    plan.clusters[reciprocal.name] = 0
    problems, _ = count_problems(graph, units, schedule, plan)
    assert any(p.startswith("FADD has") for p in problems)
    assert "RCP has 2 units, limit 1" in problems

    units, graph, schedule, plan = compiled("synthetic", fresh=True)
    power = next(unit for unit in plan.units if unit.unit_class == "EOS")
    elsewhere = (plan.clusters[power.name] + 1) % CLUSTERS
    schedule.clustering.of_node[power.ops[0].node] = elsewhere
    problems, _ = count_problems(graph, units, schedule, plan)
    assert f"EOS in cluster {elsewhere} has 1 slots on 0 units" in problems


def test_crossing_count_sees_cluster_entry_off_its_site(tmp_path):
    """A unit's cluster entry names another quarter while its site stays, so the report's count,
    taken from the entries, no longer matches the count taken from the sites."""
    units, graph, schedule, plan = compiled("synthetic", fresh=True)
    mover = plan.units[0]
    plan.clusters[mover.name] = (plan.clusters[mover.name] + 1) % CLUSTERS
    assert reported_crossings(graph, units, schedule, plan, tmp_path / "report.txt") != crossings(graph, plan)


def test_table_check_sees_missing_and_wrong_cluster():
    """A unit loses its cluster key, another names the next cluster, and the list of clusters goes."""
    units, graph, schedule, plan = compiled("synthetic", fresh=True)
    table = site_table(plan)
    first, second = table["units"][:2]
    del first["cluster"]
    second["cluster"] = (second["cluster"] + 1) % CLUSTERS
    problems = table_problems(table, plan)
    assert f"{first['unit']} has no cluster" in problems
    assert any(p.startswith(f"{second['unit']} is in cluster") for p in problems)
    assert any(p.startswith(f"{second['unit']} rectangle") for p in problems)

    del table["clusters"]
    assert table_problems(table, plan) == ["site table has no clusters list"]


# =============================================================================
# Floorplan
# =============================================================================

LOGIC = "TRELLIS_COMB"
FLIP_FLOP = "TRELLIS_FF"

# Input pins in the order that loads take them, then the output pin
PINS = {LOGIC: (("A", "B", "C", "D"), "F"), FLIP_FLOP: (("DI", "CE", "LSR"), "Q")}

UNREADABLE = object()


class FakePort:
    net = None


class FakeReference:
    """A net's driver or user. A user without a cell raises on .cell, as a load inside a wide
    multiplexer does in the real binding."""

    def __init__(self, cell):
        self._cell = cell

    @property
    def cell(self):
        if self._cell is UNREADABLE:
            raise RuntimeError("cell of this port reference cannot be read")
        return self._cell


class FakeNet:
    def __init__(self, driver):
        self.driver = FakeReference(driver)
        self.users = []


class FakeCell:
    """Named like the netlist's packed cells, so a name containing LUT4 is a logic cell."""

    def __init__(self, name):
        self.name = name
        self.type = LOGIC if "LUT4" in name else FLIP_FLOP
        self.attrs = {}
        self.ports = []

    def pin(self, name):
        if not self.ports:
            inputs, output = PINS[self.type]
            self.ports = [(pin, FakePort()) for pin in inputs + (output,)]
        return dict(self.ports)[name]

    def free_input(self):
        inputs, _output = PINS[self.type]
        for pin in inputs:
            if self.pin(pin).net is None:
                return self.pin(pin)
        raise AssertionError(f"{self.name} has no input left to wire")


class FakeContext:
    """The part of the nextpnr context that a pre-place script uses."""

    def __init__(self, names, nets=()):
        self.cells = [(name, FakeCell(name)) for name in names]
        self.regions = {}
        self.held = {}

        by_name = dict(self.cells)
        for driver, loads in nets:
            source = by_name[driver]
            net = FakeNet(source)
            source.pin(PINS[source.type][1]).net = net
            for load in loads:
                if load is UNREADABLE:
                    net.users.append(FakeReference(UNREADABLE))
                    continue
                by_name[load].free_input().net = net
                net.users.append(FakeReference(by_name[load]))

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        assert name not in self.regions, f"region {name} created twice"
        self.regions[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, cell, region):
        assert region in self.regions, f"{cell} held in {region}, which does not exist"
        assert cell not in self.held, f"{cell} held twice"
        self.held[cell] = region


SDRAM_COMMAND_CELLS = ["u_sdram.u_engine.command_q[0]", "u_sdram.u_arbiter.grant_q[1]",
                       "u_sdram.g_port[2].u_port.u_command.u_fifo.rptr_bin[1]",
                       "u_sdram.u_bridge_reset.release_q"]
SDRAM_CELLS = ["u_sdram.u_pins.dq_in_q[7]", "u_sdram.u_bridge.write_pointer[2]", "u_sdram.refresh_count[4]"]
USB_CELLS = ["u_host.u_port.rx_data_q[3]", "u_host.u_port.txe_q"]
FREE_CELLS = ["u_host.u_fifo.write_pointer[0]", "u_engine.u_window.read_q[5]"]
TRACE_CELLS = ["u_trace.address[2]"]
BOTTOM_EBR_ROW = 82


def cell_names(prefixes):
    return [prefix + ("q[0]" if prefix.endswith((".", "_")) else "[0]") for prefix in prefixes]


def netlist(table):
    names = [cell for entry in table["units"] for cell in cell_names(entry["cells"])]
    names += cell_names(table["feed"]["cells"])
    return names + SDRAM_COMMAND_CELLS + SDRAM_CELLS + USB_CELLS + FREE_CELLS + TRACE_CELLS


def small_table():
    entries = []
    for k, (x0, y0, x1, y1) in enumerate(QUARTERS):
        for index in range(2):
            name = f"fadd_{2 * k + index:02d}"
            left = x0 + 9 * index
            entries.append({"unit": name, "class": "FADD", "cluster": k, "column": index, "row": 0,
                            "rect": [left, y0, left + 8, y0 + 11],
                            "cells": [f"u_engine.u_datapath.u_{name}.", f"u_engine.u_datapath.u_{name}_a_mux.",
                                      f"u_engine.u_datapath.{name}_", f"u_engine.u_datapath.n{100 + 2 * k + index}_dly"]})
    return {"die": [126, 95],
            "feed": {"point": [72, 46], "cells": ["u_engine.u_datapath.q_x0_y0_z0_mu_", "u_engine.u_datapath.u_dly_col_ax."]},
            "clusters": [{"cluster": k, "rect": list(rect)} for k, rect in enumerate(QUARTERS)],
            "units": entries}


def run_floorplan(directory, monkeypatch, table, names, script=FLOORPLAN, nets=()):
    path = directory / SITE_TABLE
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(table))
    monkeypatch.chdir(directory)
    context = FakeContext(names, nets)
    runpy.run_path(str(script), init_globals={"ctx": context})
    return context


def floorplan_problems(table, context):
    problems = []
    width, height = table["die"]
    die = (0, 0, width - 1, height - 1)
    rect_of = {entry["cluster"]: entry["rect"] for entry in table["clusters"]}

    # Unit cells in their cluster regions
    region_of = {}
    for entry in table["units"]:
        outer = clip(widen(rect_of[entry["cluster"]], MARGIN), die)
        inner = clip(outer, SLICE_AREA)
        for cell in cell_names(entry["cells"]):
            region = context.held.get(cell)
            if region is None:
                problems.append(f"{cell} is free")
                continue
            rect = context.regions[region]
            if not (holds(outer, rect) and holds(rect, inner)):
                problems.append(f"{cell} is held in {region} {rect}, cluster {entry['cluster']} "
                                f"needs {inner} to {outer}")
            region_of.setdefault(entry["cluster"], set()).add(region)
    for cluster, regions in region_of.items():
        if len(regions) != 1:
            problems.append(f"cluster {cluster} is spread over regions {sorted(regions)}")
    named = [next(iter(regions)) for regions in region_of.values()]
    if len(set(named)) != len(named):
        problems.append("two clusters share a region")

    # Bus input storage and other free cells
    for cell in cell_names(table["feed"]["cells"]) + FREE_CELLS:
        if cell in context.held:
            problems.append(f"{cell} is held in {context.held[cell]}")

    # SDRAM strip and USB edge
    strip = set()
    for cell in SDRAM_CELLS + SDRAM_COMMAND_CELLS:
        region = context.held.get(cell)
        if region is None or context.regions[region][2] >= QUARTERS[0][0]:
            problems.append(f"{cell} is not held left of the unit area")
        elif cell in SDRAM_CELLS:
            strip.add(region)
    for cell in SDRAM_COMMAND_CELLS:
        region = context.held.get(cell)
        if region in strip or region is None:
            problems.append(f"{cell} is not held in a region of its own")
            continue
        x0, y0, x1, y1 = context.regions[region]
        if not (y0 <= height // 2 <= y1 and any(holds(context.regions[other], (x0, y0, x1, y1)) for other in strip)):
            problems.append(f"{cell} region {context.regions[region]} is not at mid height inside the strip")
    for cell in USB_CELLS:
        region = context.held.get(cell)
        if region is None or context.regions[region][0] < QUARTERS[1][0] or context.regions[region][2] < SLICE_AREA[2]:
            problems.append(f"{cell} is not held at the right edge")

    # Trace capture in the bottom block RAM row
    for cell in TRACE_CELLS:
        region = context.held.get(cell)
        if region is None:
            problems.append(f"{cell} is free")
            continue
        x0, y0, x1, y1 = context.regions[region]
        if not (y0 <= BOTTOM_EBR_ROW <= y1 and y0 > height // 2):
            problems.append(f"{cell} region {context.regions[region]} does not hold the bottom block RAM row")
    return problems


def test_floorplan_holds_clusters(tmp_path, monkeypatch):
    table = small_table()
    context = run_floorplan(tmp_path, monkeypatch, table, netlist(table))
    problems = floorplan_problems(table, context)
    assert not problems, "\n".join(problems)


def test_floorplan_holds_committed_site_table(tmp_path, monkeypatch):
    table = json.loads((REPO / SITE_TABLE).read_text())
    context = run_floorplan(tmp_path, monkeypatch, table, netlist(table))
    problems = floorplan_problems(table, context)
    assert not problems, "\n".join(problems[:20])


def test_floorplan_fails_on_region_without_cells(tmp_path, monkeypatch):
    """Planted fault: with the raise taken out of a copy of the script, every case here passed silently."""
    table = small_table()
    names = [name for name in netlist(table) if "fadd_06" not in name and "fadd_07" not in name
             and "n106" not in name and "n107" not in name]
    with pytest.raises(RuntimeError, match="no cell"):
        run_floorplan(tmp_path, monkeypatch, table, names)

    empty = small_table()
    empty["units"] = [entry for entry in empty["units"] if entry["cluster"] != 3]
    with pytest.raises(RuntimeError, match="no cell"):
        run_floorplan(tmp_path, monkeypatch, empty, netlist(empty))

    names = [name for name in netlist(table) if not name.startswith("u_host.u_port.")]
    with pytest.raises(RuntimeError, match="no cell"):
        run_floorplan(tmp_path, monkeypatch, table, names)


def planted_floorplan(directory, original, replacement):
    source = FLOORPLAN.read_text()
    planted = source.replace(original, replacement)
    assert planted != source, f"{original!r} is not in the floorplan script"
    script = directory / "floorplan.py"
    script.write_text(planted)
    return script


@pytest.mark.parametrize("margin", [0, 2, 5])
def test_floorplan_check_sees_wrong_margin(tmp_path, monkeypatch, margin):
    script = planted_floorplan(tmp_path, f"CLUSTER_MARGIN = {MARGIN}\n", f"CLUSTER_MARGIN = {margin}\n")
    table = small_table()
    context = run_floorplan(tmp_path, monkeypatch, table, netlist(table), script)
    assert any("needs" in p for p in floorplan_problems(table, context))


# Each planted line moves one region of a copy of the script
PLANTED_REGIONS = [
    ("min(width - 1, x1 + margin), min(height - 1, y1 + margin)", "x1 + margin, y1 + margin", "needs"),
    ('("sdram_strip",   1,  8, 16, 93', '("sdram_strip",   1,  8, 30, 93', "left of the unit area"),
    ('("sdram_command", 1, 38, 12, 62', '("sdram_command", 1,  8, 12, 30', "at mid height"),
    ('("sdram_ports",   1, 30, 14, 70', '("sdram_ports",   1,  8, 14, 30', "at mid height"),
    ('("usb_edge",    104,  8, 125, 88', '("usb_edge",     60,  8, 100, 88', "right edge"),
]


@pytest.mark.parametrize("original, replacement, message", PLANTED_REGIONS)
def test_floorplan_check_sees_moved_region(tmp_path, monkeypatch, original, replacement, message):
    script = planted_floorplan(tmp_path, original, replacement)
    table = small_table()
    context = run_floorplan(tmp_path, monkeypatch, table, netlist(table), script)
    assert any(message in p for p in floorplan_problems(table, context))


def test_floorplan_check_sees_held_feed_and_unit_in_wrong_cluster(tmp_path, monkeypatch):
    """The bus input prefixes are listed under a unit, and a unit entry names the next cluster."""
    table = small_table()
    table["units"][0]["cells"] += table["feed"]["cells"]
    context = run_floorplan(tmp_path, monkeypatch, table, netlist(table))
    problems = floorplan_problems(small_table(), context)
    assert any(p.startswith("u_engine.u_datapath.q_x0_y0_z0_mu_q[0] is held") for p in problems)

    table = small_table()
    table["units"][0]["cluster"] = 1
    context = run_floorplan(tmp_path, monkeypatch, table, netlist(table))
    problems = floorplan_problems(small_table(), context)
    assert any(p.startswith("u_engine.u_datapath.u_fadd_00.q[0] is held in ") for p in problems)


# =============================================================================
# Logic shared between clusters
# =============================================================================

DATAPATH = "u_engine.u_datapath."
FEED_REGISTER = DATAPATH + "q_x0_y0_z0_mu_q[0]"
PHASE_INCREMENT = DATAPATH + "u_fadd_00.phase_next_LUT4_Z"
LEFT_FREE = re.compile(r"^floorplan: (\d+) logic cells .*left free$", re.M)

# Each case lists nets as a driver and its loads, then the drivers that must be left free.
# Units fadd_00 and fadd_01 are in cluster 0, fadd_02 in cluster 1 and fadd_04 in cluster 2.
SHARING_CASES = {
    "same cluster": (
        [(DATAPATH + "u_fadd_00.sum_LUT4_Z",
          [DATAPATH + "u_fadd_00.sum_q[0]", DATAPATH + "u_fadd_01.a_q[0]", DATAPATH + "n101_dly[0]",
           DATAPATH + "u_fadd_01.align_LUT4_Z"])],
        set()),
    "other cluster": (
        [(PHASE_INCREMENT, [DATAPATH + f"u_fadd_{k:02d}.phase_q[0]" for k in range(8)])],
        {PHASE_INCREMENT}),
    "free load": (
        [(DATAPATH + "u_fadd_01.mu_LUT4_Z", [FEED_REGISTER])],
        {DATAPATH + "u_fadd_01.mu_LUT4_Z"}),
    "flip-flop": (
        [(DATAPATH + "u_fadd_00.result_q[0]", [DATAPATH + "u_fadd_02.b_q[0]", FEED_REGISTER])],
        set()),
    "unreadable load": (
        [(DATAPATH + "u_fadd_00.select_LUT4_Z", [DATAPATH + "u_fadd_00.select_q[0]", UNREADABLE]),
         (DATAPATH + "u_fadd_01.select_LUT4_Z", [UNREADABLE, DATAPATH + "u_fadd_04.select_q[0]"])],
        {DATAPATH + "u_fadd_01.select_LUT4_Z"}),
    "input from another cluster": (
        [(DATAPATH + "u_fadd_02.carry_LUT4_Z", [DATAPATH + "u_fadd_00.round_LUT4_Z", DATAPATH + "u_fadd_02.carry_q[0]"]),
         (DATAPATH + "u_fadd_00.round_LUT4_Z", [DATAPATH + "u_fadd_00.round_q[0]"])],
        {DATAPATH + "u_fadd_02.carry_LUT4_Z"}),
}

# The first logic cell loads only the second, which the rule frees for its load in cluster 1
# The rule judges loads by the prefixes once, so logic feeding a freed cell
# stays held when its own loads match its cluster
CHAIN = (
    [(DATAPATH + "u_fadd_00.phase_low_LUT4_Z", [DATAPATH + "u_fadd_00.phase_high_LUT4_Z"]),
     (DATAPATH + "u_fadd_00.phase_high_LUT4_Z", [DATAPATH + "u_fadd_00.phase_q[0]", DATAPATH + "u_fadd_02.phase_q[0]"])],
    {DATAPATH + "u_fadd_00.phase_high_LUT4_Z"})


def all_cases():
    nets = [net for case_nets, _free in SHARING_CASES.values() for net in case_nets]
    free = set().union(*(case_free for _nets, case_free in SHARING_CASES.values()))
    return nets, free


def wired_netlist(table, nets):
    names = netlist(table)
    for driver, loads in nets:
        for name in [driver] + loads:
            if name is not UNREADABLE and name not in names:
                names.append(name)
    return names


def home_cell(name):
    return DATAPATH + name[len(DATAPATH):].split(".")[0] + ".q[0]"


def sharing_problems(context, printed, nets, free):
    problems = []

    # Drivers held with their unit or left free
    for driver, _loads in nets:
        region = context.held.get(driver)
        home = context.held.get(home_cell(driver))
        if driver in free:
            if region is not None:
                problems.append(f"{driver} is held in {region} although one of its loads is not")
        elif region is None:
            problems.append(f"{driver} is left free, its unit is held in {home}")
        elif region != home:
            problems.append(f"{driver} is held in {region}, its unit in {home}")

    # Count of cells left free
    counts = LEFT_FREE.findall(printed)
    if counts != [str(len(free))]:
        problems.append(f"script reports {counts} logic cells left free, {len(free)} expected")
    return problems


def run_sharing(directory, monkeypatch, capsys, nets, free, script=FLOORPLAN):
    table = small_table()
    capsys.readouterr()
    context = run_floorplan(directory, monkeypatch, table, wired_netlist(table, nets), script, nets)
    return sharing_problems(context, capsys.readouterr().out, nets, free)


@pytest.mark.parametrize("case", SHARING_CASES)
def test_floorplan_frees_logic_shared_between_clusters(tmp_path, monkeypatch, capsys, case):
    nets, free = SHARING_CASES[case]
    problems = run_sharing(tmp_path, monkeypatch, capsys, nets, free)
    assert not problems, "\n".join(problems)


def test_floorplan_reports_cells_left_free(tmp_path, monkeypatch, capsys):
    nets, free = all_cases()
    problems = run_sharing(tmp_path, monkeypatch, capsys, nets, free)
    assert not problems, "\n".join(problems)

    problems = run_sharing(tmp_path, monkeypatch, capsys, [], set())
    assert not problems, "\n".join(problems)


def test_floorplan_judges_chain_once(tmp_path, monkeypatch, capsys):
    nets, free = CHAIN
    problems = run_sharing(tmp_path, monkeypatch, capsys, nets, free)
    assert not problems, "\n".join(problems)


# Each planted line changes the sharing rule in a copy of the script
PLANTED_SHARING = [
    ("    shared = shared_logic(held)\n", "    shared = []\n", "other cluster", "although one of its loads"),
    ("    shared = shared_logic(held)\n", "    shared = []\n", "free load", "although one of its loads"),
    ("[0] != region for load in loads)", "[0] == region for load in loads)", "same cluster", "is left free"),
    ("[0] != region for load in loads)", "[0] == region for load in loads)", "free load", "although one of its loads"),
    (' or cell.type != "TRELLIS_COMB"', "", "flip-flop", "is left free"),
    ("                except RuntimeError:\n                    continue",
     "                except RuntimeError:\n                    loads.append(None)", "unreadable load", "is left free"),
    ("                except RuntimeError:\n                    continue",
     "                except RuntimeError:\n                    break", "unreadable load", "although one of its loads"),
    (" or net.driver.cell.name != cell_name", "", "input from another cluster", "is left free"),
    ("{len(shared)} logic cells", "{len(held)} logic cells", "all", "script reports"),
]


@pytest.mark.parametrize("original, replacement, case, message", PLANTED_SHARING)
def test_floorplan_check_sees_broken_sharing_rule(tmp_path, monkeypatch, capsys, original, replacement, case, message):
    script = planted_floorplan(tmp_path, original, replacement)
    nets, free = all_cases() if case == "all" else SHARING_CASES[case]
    problems = run_sharing(tmp_path, monkeypatch, capsys, nets, free, script)
    assert any(message in p for p in problems), "\n".join(problems) or "no problem found"


def test_command_reports_a_partition_failure(monkeypatch, capsys):
    import sched.__main__ as command
    from sched.cluster import ClusterError

    def failing_compile(*_args, **_kwargs):
        raise ClusterError("cluster partition left a class over its units or a cluster over its sites")

    monkeypatch.setattr(command, "compile_schedule", failing_compile)
    status = command.main(["--synthetic", "1", "--units", str(REPO / "kernel" / "units.json")])
    error = capsys.readouterr().err.strip()
    assert status == 1
    assert error == "sched: cluster partition left a class over its units or a cluster over its sites"


def test_cluster_limits_catch_units_added_later():
    from sched.cluster import Clustering

    clustering = Clustering(2, 2, {}, {"FADD": [11, 11, 11, 10], "FMUL": [9, 10, 10, 9], "RCP": [1, 0, 0, 0]},
                            figures={}, allowed={"FADD": 45, "FMUL": 39}, room=[22, 22, 22, 22])
    assert clustering.breaches() == []

    # At both limits
    clustering.units["FMUL"][1] += 1
    assert clustering.breaches() == []

    # One unit over each
    clustering.units["FMUL"][3] += 1
    clustering.units["FADD"][1] += 1
    assert clustering.breaches() == ["FMUL has 40 units, 39 allowed", "cluster 1 has 23 units, room for 22"]


def test_compile_stops_when_storage_units_break_the_limits(monkeypatch):
    import sched.schedule as scheduler
    from sched.cluster import ClusterError
    from sched.graph import load_units, parse_graph
    from sched.synthetic import synthetic_graph

    units = load_units(str(REPO / "kernel" / "units.json"))
    graph = parse_graph(synthetic_graph(1), units)
    real_layouts = scheduler.build_layouts
    refusals = {"left": 40}

    # Every refused layout makes the compiler add a unit to its fullest resource
    def refusing_layouts(*args, **kwargs):
        if refusals["left"]:
            refusals["left"] -= 1
            raise scheduler.StorageError("planted")
        return real_layouts(*args, **kwargs)

    monkeypatch.setattr(scheduler, "build_layouts", refusing_layouts)
    with pytest.raises(ClusterError, match="break the cluster limits"):
        scheduler.compile_schedule(graph, units, seed=1, partition_moves=20000)

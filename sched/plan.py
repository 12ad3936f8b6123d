# -----------------------------------------------------------------------------
# plan.py
# Datapath plan: units, multiplexers, registers, delay lines
# -----------------------------------------------------------------------------

from collections import Counter, defaultdict
from dataclasses import dataclass, field

from .cluster import cluster_rect
from .cost import II
from .graph import FLUX_OUTPUTS, RESULT_OUTPUTS
from .storage import read_offset


@dataclass(frozen=True)
class Source:
    kind: str      # bus, const, reg, unit, carry, ram
    name: str

    @property
    def signal(self):
        return {"bus": f"in_{self.name}", "const": f"K_{self.name.upper()}", "reg": self.name,
                "unit": f"{self.name}_y", "carry": self.name, "ram": f"{self.name}_rdata"}[self.kind]


@dataclass
class Slot:
    node: str
    op: str
    opcode: int
    start: int
    operands: list
    group: str


@dataclass
class Unit:
    name: str
    unit_class: str
    module: str
    latency: int
    operands: int
    has_op_port: bool
    operand_stage: int = 1
    ops: list = field(default_factory=list)

    def slot_at(self, phase):
        found = [slot for slot in self.ops if slot.start % II == phase]
        if len(found) > 1:
            raise ValueError(f"{self.name} has {len(found)} operations in phase {phase}")
        return found[0] if found else None

    @property
    def slots(self):
        return [self.slot_at(phase) for phase in range(II)]

    def port_sources(self, port):
        ordered = []
        for slot in self.slots:
            if slot and slot.operands[port] not in ordered:
                ordered.append(slot.operands[port])
        return ordered


@dataclass
class Register:
    name: str
    value: str
    role: str          # capture, window, read
    phase: int
    source: Source
    first: int         # first cycle after issue at which it holds the value


@dataclass
class DelayLine:
    name: str
    value: str
    depth: int
    write: int
    source: Source
    reads: dict        # phase -> address offset

    @property
    def write_phase(self):
        return self.write % II


@dataclass
class Carry:
    carried: str
    output: str
    node: str
    stage: int
    register: str
    unit: str
    gated: bool = True


@dataclass
class Plan:
    bus_inputs: list
    constants: dict
    units: list
    registers: list
    delay_lines: list
    carries: list
    flux: list          # (output name, Source)
    results: list
    flux_stage: int
    latency: int
    flag_stages: dict   # stage -> [(unit name, node, cell)]
    tag_width: int
    counts: dict
    uses: dict          # node -> operand sources (for the report)
    depth: int = 16
    sites: dict = field(default_factory=dict)        # unit name -> Site
    multipliers: dict = field(default_factory=dict)  # class -> MULT18X18D per unit
    clusters: dict = field(default_factory=dict)     # unit name -> cluster
    cluster_regions: list = field(default_factory=list)  # (x0, y0, x1, y1) of each cluster

    def unit_by_name(self):
        return {unit.name: unit for unit in self.units}

    def register_by_name(self):
        return {register.name: register for register in self.registers}

    @property
    def cluster_count(self):
        return max(1, len(self.cluster_regions))


# =============================================================================
# Operand copies
# =============================================================================

def input_storage(plan):
    """Operand input held by every register and delay line that the bus fills, directly or not."""
    origin = {}
    for register in plan.registers:
        if register.source.kind == "bus":
            origin[register.name] = register.source.name
    for line in plan.delay_lines:
        if line.source.kind == "bus":
            origin[line.name] = line.source.name
    for register in plan.registers:
        if register.source.kind in ("reg", "ram") and register.source.name in origin:
            origin[register.name] = origin[register.source.name]
    return origin


def held_input_clusters(plan):
    """Cluster of the registers and delay line of every operand input held in the datapath.

    All storage of one input goes to the cluster whose units read it most,
    counted in multiplexer inputs. A tie goes to a cluster that reads the
    input from the bus as well, so that it needs no copy of its own, and
    then to the lower cluster number.
    """
    origin = input_storage(plan)
    reads = defaultdict(Counter)
    direct = defaultdict(set)
    for unit in plan.units:
        cluster = plan.clusters.get(unit.name, 0)
        for port in range(unit.operands):
            for source in unit.port_sources(port):
                if source.kind == "bus":
                    direct[source.name].add(cluster)
                elif source.name in origin:
                    reads[origin[source.name]][cluster] += 1
    chosen = {}
    for name in sorted(set(origin.values())):
        best = max(reads[name].values(), default=0)
        tied = [k for k in range(plan.cluster_count) if reads[name][k] == best]
        chosen[name] = min(tied, key=lambda k: (k not in direct[name], k))
    return chosen


def input_storage_clusters(plan):
    """Cluster of every register and delay line that holds an operand input."""
    clusters = held_input_clusters(plan)
    return {storage: clusters[name] for storage, name in input_storage(plan).items()}


def operand_readers(plan):
    """Clusters that take each operand input from their own copy of the bus."""
    readers = defaultdict(set)
    for unit in plan.units:
        for port in range(unit.operands):
            for source in unit.port_sources(port):
                if source.kind == "bus":
                    readers[source.name].add(plan.clusters.get(unit.name, 0))
    storage = input_storage_clusters(plan)
    for register in plan.registers:
        if register.source.kind == "bus":
            readers[register.source.name].add(storage[register.name])
    for line in plan.delay_lines:
        if line.source.kind == "bus":
            readers[line.source.name].add(storage[line.name])
    return readers


def unit_name(unit_class, index):
    return f"{unit_class.lower()}_{index:02d}"


def element_source(graph, name, element, unit_of):
    kind = graph.kind(name)
    if kind == "const":
        return Source("const", name)
    if element == "bus":
        return Source("bus", name)
    if element.startswith("tap"):
        return Source("reg", f"{unit_of[name]}_t{int(element[3:])}")
    base = f"r_{name}"
    if element == "cap":
        return Source("reg", base)
    if element == "win":
        return Source("reg", f"{base}_win")
    read = int(element[4:])
    return Source("reg", f"{base}_dly{read + 1}")


def ref_element(ref):
    if ref[0] == "tap":
        return ref[1], f"tap{ref[2]}"
    return ref


def build_plan(graph, units, schedule, timing, tag_width=8):
    classes = {name: units[name] for name in schedule.counts}
    unit_list = []
    index = {}
    for name in sorted(classes, key=list(units).index):
        for number in range(schedule.counts[name]):
            unit_class = classes[name]
            unit = Unit(unit_name(name, number), name, unit_class.module,
                        unit_class.latency + timing.operand_stage, unit_class.operands, unit_class.has_op_port,
                        timing.operand_stage)
            index[(name, number)] = unit
            unit_list.append(unit)

    carry_register = {carried: f"carry_{output}" for carried, output in graph.carry.items()}
    unit_of = {node.id: index[schedule.units[node.id]].name for node in graph.nodes}
    tap_length = {unit.name: 0 for unit in unit_list}

    def source_of(name, element):
        source = element_source(graph, name, element, unit_of)
        if element.startswith("tap"):
            tap_length[unit_of[name]] = max(tap_length[unit_of[name]], int(element[3:]))
        return source

    # Slots
    uses = {}
    for node in graph.nodes:
        unit = index[schedule.units[node.id]]
        start = schedule.times[node.id]
        operands = [source_of(*ref_element(ref)) for ref in schedule.sources[node.id]]
        opcode = units[unit.unit_class].ops[node.op]
        unit.ops.append(Slot(node.id, node.op, opcode, start, operands, node.group))
        uses[node.id] = operands

    # Value storage
    registers = []
    delay_lines = []
    for name, layout in schedule.layouts.items():
        kind = layout.kind
        if kind == "node":
            origin = Source("unit", index[schedule.units[name]].name)
        elif kind == "carry":
            origin = Source("carry", carry_register[name])
        else:
            origin = Source("bus", name)
        base = f"r_{name}"
        phase = layout.write % II
        if layout.capture:
            registers.append(Register(base, name, "capture", phase, origin, layout.write + 1))
        if layout.window:
            if kind == "node":
                tap_length[unit_of[name]] = max(tap_length[unit_of[name]], II)
                feed = Source("reg", f"{unit_of[name]}_t{II}")
            else:
                feed = Source("reg", base)
            registers.append(Register(f"{base}_win", name, "window", phase, feed, layout.write + II + 1))
        if layout.reads:
            line = DelayLine(f"dly_{name}", name, layout.depth, layout.write, origin, {})
            for read in layout.reads:
                line.reads[read % II] = read_offset(layout.write, read, layout.depth)
                registers.append(Register(f"{base}_dly{read + 1}", name, "read", read % II,
                                          Source("ram", line.name), read + 1))
            delay_lines.append(line)

    # Carried fluxes
    carries = []
    for carried, output in graph.carry.items():
        node = graph.outputs[output]
        stage = schedule.times[node] + timing.latency[node]
        carries.append(Carry(carried, output, node, stage, carry_register[carried], index[schedule.units[node]].name))

    # Outputs
    def output_source(output, stage):
        name = graph.outputs[output]
        return source_of(name, schedule.layouts[name].element(stage))

    flux = [(name, output_source(name, schedule.flux_stage)) for name in FLUX_OUTPUTS]
    results = [(name, output_source(name, schedule.latency)) for name in RESULT_OUTPUTS]

    # Tap lines, as long as their furthest reader needs
    for unit in unit_list:
        for tap in range(1, tap_length[unit.name] + 1):
            source = Source("unit", unit.name) if tap == 1 else Source("reg", f"{unit.name}_t{tap - 1}")
            registers.append(Register(f"{unit.name}_t{tap}", unit.name, "tap", None, source, None))

    # Flags, gathered at the cycle each result leaves its unit
    flag_stages = {}
    for node in graph.nodes:
        stage = schedule.times[node.id] + timing.latency[node.id]
        flag_stages.setdefault(stage, []).append((index[schedule.units[node.id]].name, node.id, node.group == "cell"))

    depth = max([line.depth for line in delay_lines], default=16)
    sites = {index[unit].name: site for unit, site in schedule.sites.items()}
    multipliers = {name: classes[name].multipliers for name in classes}
    clusters = {index[unit].name: cluster for unit, cluster in schedule.clusters.items()}
    regions = [cluster_rect(group) for group in schedule.clustering.site_sets] if schedule.clustering else []
    return Plan(graph.bus_inputs, dict(graph.constants), unit_list, registers, delay_lines, carries, flux, results,
                schedule.flux_stage, schedule.latency, flag_stages, tag_width, dict(schedule.counts), uses, depth,
                sites, multipliers, clusters, regions)

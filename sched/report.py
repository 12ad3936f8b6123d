# -----------------------------------------------------------------------------
# report.py
# Schedule report: units, slots, multiplexers, storage, cost
# -----------------------------------------------------------------------------

import math
import textwrap
from collections import Counter, defaultdict

from .cost import DPR16X4_LUT_SITES, II, MUX_PER_BIT, WORD, delay_ram_cells, mux_cost, select_bits
from .emit import assign_enables
from .graph import op_classes
from .plan import held_input_clusters, operand_readers
from .schedule import SLOT_FILL
from .sites import DIE_HEIGHT, DIE_WIDTH, FEED, plan_connections, wiring


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    lines = ["  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(),
             "  ".join("-" * w for w in widths)]
    for row in rows:
        lines.append("  ".join(str(c).rjust(w) if isinstance(c, (int, float)) else str(c).ljust(w)
                               for c, w in zip(row, widths)).rstrip())
    return lines


def estimate(plan):
    """Cell counts of the operand routing and storage, without the units themselves."""
    muxes = []
    for unit in plan.units:
        for port in range(unit.operands):
            sources = unit.port_sources(port)
            muxes.append((unit.name, "ab"[port], len(sources), mux_cost(max(len(sources), 1))))
    mux = Counter()
    for *_, cost in muxes:
        mux.update(cost)

    registers = Counter(register.role for register in plan.registers)
    ram_cells = sum(delay_ram_cells(WORD, line.depth) for line in plan.delay_lines)
    address_luts = sum(math.ceil(math.log2(line.depth)) * max(1, MUX_PER_BIT[len(line.reads)][0] * 2)
                       for line in plan.delay_lines)
    flag_luts = 0
    for stage, entries in plan.flag_stages.items():
        terms = len([e for e in entries if not e[2]]) + (1 if any(e[2] for e in entries) else 0)
        cell_terms = len([e for e in entries if e[2]])
        flag_luts += 3 * (math.ceil(terms / 3) + (math.ceil((cell_terms - 1) / 3) if cell_terms > 1 else 0))
    op_select = sum(2 for unit in plan.units if unit.has_op_port)
    pipeline_ff = plan.latency * (1 + plan.tag_width + 3)
    value_ff = WORD * (len(plan.registers) + len(plan.carries))
    address_ff = sum((line.depth - 1).bit_length() for line in plan.delay_lines)
    operand_ff = sum((WORD * unit.operands + 2 * unit.has_op_port) * unit.operand_stage for unit in plan.units)
    return {
        "muxes": muxes,
        "mux": mux,
        "registers": registers,
        "ram_cells": ram_cells,
        "address_luts": address_luts,
        "flag_luts": flag_luts,
        "op_select": op_select,
        "pipeline_ff": pipeline_ff,
        "value_ff": value_ff,
        "select_ff": mux["select_ff"] + op_select,
        "operand_ff": operand_ff,
        "address_ff": address_ff,
        "lut4": mux["lut4"] + address_luts + flag_luts + op_select + 3 * 8,
        "lut_sites": ram_cells * DPR16X4_LUT_SITES,
    }


def operand_copies(plan):
    readers = operand_readers(plan)
    spread = Counter(len(clusters) for clusters in readers.values())
    pairs = sum(len(clusters) for clusters in readers.values())
    held = Counter(held_input_clusters(plan).values())
    direct = defaultdict(set)
    for unit in plan.units:
        for port in range(unit.operands):
            for source in unit.port_sources(port):
                if source.kind == "bus":
                    direct[plan.clusters.get(unit.name, 0)].add(source.name)
    words = {1: "one", 2: "two", 3: "three", 4: "four"}
    parts = [f"{spread[count]} in {words.get(count, count)}" for count in sorted(spread)]
    parts[0] = parts[0].replace(" in ", " are read in ", 1) + (" cluster" if sorted(spread)[0] == 1 else " clusters")
    read_in = ", ".join(parts[:-1]) + " and " + parts[-1] if len(parts) > 1 else parts[0]
    text = (f"Each cluster reads its own copy of the operand bus. Of the {len(readers)} inputs, {read_in}, "
            f"{pairs} input-cluster pairs in all. An input held in a register or delay line is read from the "
            "copy of the cluster that reads it most.")
    lines = textwrap.wrap(text, 80) + [""]
    rows = [[k, len([name for name, clusters in readers.items() if k in clusters]), len(direct[k]), held[k]]
            for k in range(plan.cluster_count)]
    lines += table(rows, ["Cluster", "Inputs", "To multiplexers", "To storage"])
    lines.append("")
    return lines


def write_report(graph, units, schedule, plan, path, origin):
    classes = op_classes(units)
    per_class = Counter(classes[node.op].name for node in graph.nodes)
    per_op = Counter(node.op for node in graph.nodes)
    cost = estimate(plan)
    lines = ["Euler datapath schedule report", "==============================", "",
             f"Graph            {origin}",
             f"Operations       {len(graph.nodes)}",
             f"Operand bus      {len(plan.bus_inputs)} inputs, {len(graph.carry)} carried inside the datapath",
             f"II               {II}",
             f"DP_FLUX_STAGE    {plan.flux_stage + 1} (internal stage {plan.flux_stage})",
             f"DP_LATENCY       {plan.latency + 1} (internal stage {plan.latency})",
             ""]

    lines += ["1 Operations and units", "----------------------", ""]
    rows = []
    for name in plan.counts:
        count = plan.counts[name]
        start = max(1, math.ceil(per_class[name] / (II * SLOT_FILL)))
        rows.append([name, per_class[name], start, count, II * count,
                     f"{100.0 * per_class[name] / (II * count):.1f}%", units[name].latency,
                     units[name].multipliers * count])
    lines += table(rows, ["Class", "Ops", "Start", "Units", "Slots", "Fill", "Latency", "MULT18X18D"])
    lines += ["", "Operations by type: " + ", ".join(f"{op} {count}" for op, count in sorted(per_op.items())), ""]

    lines += ["2 Slot use by phase", "-------------------", ""]
    rows = []
    for name in plan.counts:
        used = Counter(slot.start % II for unit in plan.units if unit.unit_class == name for slot in unit.ops)
        rows.append([name] + [used[phase] for phase in range(II)] + [plan.counts[name]])
    lines += table(rows, ["Class"] + [f"p{phase}" for phase in range(II)] + ["Units"])
    lines.append("")

    lines += ["3 Operand multiplexers", "----------------------", "",
              "Each port has a registered select. Cells per port follow the ECP5 mapping of an",
              "N:1 multiplexer into LUT4, PFUMX and L6MUX, 26 bits wide.", ""]
    widths = Counter(inputs for _, _, inputs, _ in cost["muxes"])
    lines += table([[inputs, widths[inputs], MUX_PER_BIT[max(inputs, 1)][0] * WORD + select_bits(max(inputs, 1))]
                    for inputs in sorted(widths)], ["Inputs", "Ports", "LUT4 each"])
    lines.append("")
    rows = [[unit, port, inputs, c["lut4"], c["pfumx"], c["l6mux"]] for unit, port, inputs, c in cost["muxes"]]
    lines += table(rows, ["Unit", "Port", "Inputs", "LUT4", "PFUMX", "L6MUX"])
    total_inputs = sum(inputs for _, _, inputs, _ in cost["muxes"])
    lines += ["", f"Ports {len(cost['muxes'])}, inputs {total_inputs}, LUT4 {cost['mux']['lut4']}, "
                  f"PFUMX {cost['mux']['pfumx']}, L6MUX {cost['mux']['l6mux']}", ""]

    lines += ["4 Storage", "---------", ""]
    depth_counter = Counter(line.depth for line in plan.delay_lines)
    rows = [
        ["Unit tap-line registers", cost["registers"]["tap"], WORD * cost["registers"]["tap"]],
        ["Capture registers", cost["registers"]["capture"], WORD * cost["registers"]["capture"]],
        ["Window registers", cost["registers"]["window"], WORD * cost["registers"]["window"]],
        ["Delay-line read registers", cost["registers"]["read"], WORD * cost["registers"]["read"]],
        ["Carry registers", len(plan.carries), WORD * len(plan.carries)],
        ["Valid, tag and flag pipeline", plan.latency, cost["pipeline_ff"]],
        ["Select and op registers", "", cost["select_ff"]],
        ["Unit operand registers", "", cost["operand_ff"]],
        ["Delay-line read addresses", len(plan.delay_lines), cost["address_ff"]],
    ]
    lines += table(rows, ["Storage", "Count", "Flip-flops"])
    ff_total = (cost["value_ff"] + cost["pipeline_ff"] + cost["select_ff"] + cost["operand_ff"]
                + cost["address_ff"])
    lines += ["", f"Flip-flops outside the units: {ff_total}",
              f"Delay lines: {len(plan.delay_lines)} of 26 bits, depth "
              + ", ".join(f"{depth} x {count}" for depth, count in sorted(depth_counter.items()))
              + f", {cost['ram_cells']} TRELLIS_DPR16X4, {64 * cost['ram_cells']} LUTRAM bits", ""]
    lifetimes = Counter()
    for name, layout in schedule.layouts.items():
        span = max([r + II for r in layout.reads] + [layout.write + (2 * II if layout.window else II)])
        lifetimes[(span - layout.write + II - 1) // II * II] += 1
    lines += ["Values by storage span (cycles after the write edge):"]
    lines += table([[span, count] for span, count in sorted(lifetimes.items())], ["Span", "Values"])
    lines.append("")

    lines += ["5 Estimated cost of routing and storage", "---------------------------------------", ""]
    rows = [
        ["Operand multiplexers", cost["mux"]["lut4"]],
        ["Op selects and phase decode", cost["op_select"] + 3 * 8],
        ["Delay-line read addresses", cost["address_luts"]],
        ["Flag collection", cost["flag_luts"]],
        ["Total LUT4", cost["lut4"]],
        ["Delay-line LUT sites", cost["lut_sites"]],
        ["Total LUT4 and LUTRAM sites", cost["lut4"] + cost["lut_sites"]],
    ]
    lines += table(rows, ["Item", "LUT4"])
    lines += ["", "Unit logic is not included. Multipliers: "
              + str(sum(units[name].multipliers * count for name, count in plan.counts.items())) + " MULT18X18D.", ""]
    _, _, copies = assign_enables(plan)
    lines += [f"Clock-enable copies: {copies.count}, largest load {max(copies.loads)} flip-flops "
              "(unit registers counted from synthesis)", ""]

    lines += ["6 Unit sites and wiring", "-----------------------", "",
              f"Each unit has a virtual site on a {DIE_WIDTH} x {DIE_HEIGHT} tile die. Wire is counted in bit-tiles,",
              "26 bits a source over the Manhattan distance between site centres. The operand",
              f"bus and the outputs sit at the engine, tile ({FEED[0]}, {FEED[1]}).", ""]
    figures = wiring(plan, graph, plan.sites)
    rows = [
        ["Unit to unit", int(figures["units"])],
        ["Operand bus to units", int(figures["feed"])],
        ["Outputs to the engine", int(figures["outputs"])],
        ["Significands to the DSP rows", int(figures["multipliers"])],
        ["Total", int(figures["total"])],
    ]
    lines += table(rows, ["Wire", "Bit-tiles"])
    lines += ["", f"Unit-to-unit edges {figures['edges']}, crossing the vertical centre line "
                  f"{figures['cut_vertical']}, crossing the horizontal centre line {figures['cut_horizontal']}", ""]
    if plan.cluster_regions:
        connections, _ = plan_connections(graph, plan)
        links = Counter()
        for reader, anchor in connections:
            if anchor not in ("feed", reader):
                links["within" if plan.clusters[anchor] == plan.clusters[reader] else "across"] += 1
        lines += [f"Units are bound in {len(plan.cluster_regions)} clusters, each held in its own region. Of the "
                  f"{links['within'] + links['across']} port",
                  f"sources that another unit writes, {links['across']} cross from one cluster to another.", ""]
        rows = []
        for k, (x0, y0, x1, y1) in enumerate(plan.cluster_regions):
            members = [unit for unit in plan.units if plan.clusters[unit.name] == k]
            per_class = Counter(unit.unit_class for unit in members)
            rows.append([k, f"{x0}..{x1}", f"{y0}..{y1}", len(members),
                         " ".join(f"{name} {count}" for name, count in per_class.items())])
        lines += table(rows, ["Cluster", "x", "y", "Units", "Classes"])
        lines.append("")
        lines += operand_copies(plan)
    rows = []
    for unit in plan.units:
        site = plan.sites[unit.name]
        rows.append([unit.name, plan.clusters.get(unit.name, 0), site.column, site.row, f"{site.x0}..{site.x1}",
                     f"{site.y0}..{site.y1}"])
    lines += table(rows, ["Unit", "Cluster", "Column", "Row", "x", "y"])
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return cost

# -----------------------------------------------------------------------------
# floorplan.py
# nextpnr-ecp5 pre-place script: placement regions of the whole image
# -----------------------------------------------------------------------------
# Run by syn/pnr.sh with --pre-place. nextpnr provides ctx.
#
# The SDRAM pins take the left edge of the die from row 11 (chip select,
# RAS and CKE) to row 92 (the top address bits). Left to itself the placer
# spread the controller over most of the die's width, so sdram_clk paths
# crossed up to a hundred columns. Every cell of the controller, both clock
# domains of its port bridges included, is held in a strip along that edge.
# Inside the strip the command engine, the arbiter and the reset handshake
# are held at mid height, so no pin register is more than about forty rows
# from the engine. The USB bridge pins take the right edge from row 11 to
# row 83, and the bridge_clk port logic of the host bridge is held beside
# them with the block RAMs of its two FIFOs, since the bridge pin registers
# sit in the I/O logic and the transmit RAM's read data goes straight to
# them. The rest of the FIFOs stays free, because holding both of their
# sides there drew core_clk paths across the die from the rest of the host
# bridge.

# The datapath units are bound in clusters by the schedule compiler, which
# writes each cluster's rectangle and its units' cell-name prefixes to the
# site table. Every cluster is held in its own rectangle, widened by a few
# tiles so that neighbouring clusters can trade space at their borders, so
# the wiring between units of one cluster stays inside it. The engine keeps
# one copy of the stencil's line registers and of the operand registers for
# each cluster, and each copy is held with its cluster, which gave less
# wirelength and fewer overused wires after routing than copies left free.

# The trace capture's block RAMs are held in the bottom EBR row, which the
# window buffer and the clusters barely use. Left free, the placer put them
# in the upper clusters' EBR rows and drew their write data across the die.

import json

SITE_TABLE = "rtl/generated/euler_dp_sites.json"
CLUSTER_MARGIN = 4
ENGINE_COPIES = ["u_engine.u_stencil.g_cluster[{cluster}].", "u_engine.u_issue.g_cluster[{cluster}]."]

# The SDRAM-side halves of the port FIFOs (pointers, synchronized pointers
# and their level logic) are held at mid height with the arbiter that reads
# their flags. Left in the strip, they followed their core-side halves to
# the ends of the strip, forty rows from the arbiter.
SDRAM_SIDE = {
    "g_read.u_data":    ["wptr_", "u_rptr_sync.", "write_enable", "full", "wlevel"],
    "g_write.u_data":   ["rptr_", "u_wptr_sync.", "read_enable", "filled", "taken", "rlevel"],
    "u_command.u_fifo": ["rptr_", "u_wptr_sync.", "read_enable", "read_word", "filled", "taken", "rlevel"],
    "u_done.u_fifo":    ["wptr_", "u_rptr_sync.", "write_enable", "full", "wlevel"],
}
SDRAM_PORTS = 5

# Synthesis names a cell after a net it drives or reads, and that net can
# belong to a neighbouring block. In release 1.1 the engine's burst counter
# and burst_final were named after u_sdram.slot_last and sat twenty rows
# from the command decision. A register of the engine or the arbiter is
# therefore held by its source file (SOURCES) whatever its name, and the
# engine's slot logic by the u_sdram.slot_ prefix. Logic cells are matched
# by name alone, because a carry chain must stay in one region and only
# some of its cells keep a source file. Held by their source file, the
# arbiter's carry chains filled 80% of sdram_command's logic sites, and the
# static placer's legaliser failed on all four seeds. Leaving out of the
# SDRAM regions the registers of other units that synthesis had named
# after controller nets also made it fail on seeds 1 to 3, although each
# of the two changes alone legalised seed 1, so that was dropped.
SOURCES = {
    "sdram_command": ["rtl/sdram/sdram_engine.sv", "rtl/sdram/sdram_arbiter.sv"],
}

# name, x0, y0, x1, y1 (tiles), then instance-name prefixes
REGIONS = [
    ("sdram_command", 1, 38, 12, 62, ["u_sdram.u_engine.", "u_sdram.u_arbiter.", "u_sdram.u_bridge_reset.",
                                      "u_sdram.slot_"]),
    ("sdram_ports",   1, 30, 14, 70, [f"u_sdram.g_port[{port}].u_port.{fifo}.{name}"
                                          for port in range(SDRAM_PORTS)
                                          for fifo, names in SDRAM_SIDE.items() for name in names]),
    ("sdram_strip",   1,  8, 16, 93, ["u_sdram."]),
    ("usb_edge",    104,  8, 125, 88, ["u_host.u_port.", "u_host.u_rx_fifo.memory", "u_host.u_tx_fifo.u_fifo.memory"]),
    ("trace_row",     1, 76, 125, 94, ["u_trace."]),
]


def source_file(cell):
    """RTL file of a register, or None for other cells and registers without one."""
    if cell.type != "TRELLIS_FF" or "src" not in cell.attrs:
        return None
    first = str(cell.attrs["src"]).split("|")[0]
    return first.split(":")[0] if first.startswith("rtl/") else None


def assign(regions):
    held = {}
    for cell_name, cell in ctx.cells:
        for name, paths in SOURCES.items():
            if source_file(cell) in paths:
                held[cell_name] = (name, cell)
                break
    for name, *_bounds, prefixes in regions:
        for cell_name, cell in ctx.cells:
            if cell_name not in held and cell_name.startswith(tuple(prefixes)):
                held[cell_name] = (name, cell)
    return held


def shared_logic(held):
    """Logic cells held in a cluster whose output reaches a cell held elsewhere or left free."""
    shared = []
    for cell_name, (region, cell) in held.items():
        if not region.startswith("cluster_") or cell.type != "TRELLIS_COMB":
            continue
        loads = []
        for _port, info in cell.ports:
            net = info.net
            if net is None or net.driver.cell is None or net.driver.cell.name != cell_name:
                continue
            for index in range(len(net.users)):
                # A load inside a wide multiplexer cannot be named through the
                # Python binding, and it belongs to the driver's own unit.
                try:
                    loads.append(net.users[index].cell.name)
                except RuntimeError:
                    continue
        if any(held.get(load, (None,))[0] != region for load in loads):
            shared.append(cell_name)
    return shared


def constrain(regions):
    held = assign(regions)

    # Synthesis merges equal logic of several units into one cell named after
    # one of them (the phase increment that every unit's phase copy loads).
    # Held in that unit's cluster with its loads held in others, such a cell
    # stalls the static placer's strict legaliser, so it is left free.
    # One pass only: applied again until nothing more is freed, the rule
    # walked back through whole units from their outputs and freed 12,662
    # cells instead of 577.
    shared = shared_logic(held)
    for cell_name in shared:
        del held[cell_name]
    print(f"floorplan: {len(shared)} logic cells drive cells outside their cluster and are left free")

    counts = {name: 0 for name, *_rest in regions}
    for name, x0, y0, x1, y1, _prefixes in regions:
        ctx.createRectangularRegion(name, x0, y0, x1, y1)
    for cell_name, (name, _cell) in held.items():
        ctx.constrainCellToRegion(cell_name, name)
        counts[name] += 1
    for name, x0, y0, x1, y1, _prefixes in regions:
        if counts[name] == 0:
            raise RuntimeError(f"floorplan: no cell of {name} found")
        print(f"floorplan: {counts[name]} cells held in {name} (x {x0} to {x1}, y {y0} to {y1})")


def cluster_regions(path, margin):
    with open(path) as handle:
        table = json.load(handle)
    width, height = table["die"]
    regions = []
    for cluster in table["clusters"]:
        x0, y0, x1, y1 = cluster["rect"]
        prefixes = [prefix for unit in table["units"] if unit["cluster"] == cluster["cluster"]
                    for prefix in unit["cells"]] + cluster.get("cells", []) \
            + [prefix.format(cluster=cluster["cluster"]) for prefix in ENGINE_COPIES]
        regions.append((f"cluster_{cluster['cluster']}", max(1, x0 - margin), max(1, y0 - margin),
                        min(width - 1, x1 + margin), min(height - 1, y1 + margin), prefixes))
    return regions


constrain(REGIONS + cluster_regions(SITE_TABLE, CLUSTER_MARGIN))

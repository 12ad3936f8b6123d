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
# them. Its FIFOs stay free, because holding both of their sides there drew
# core_clk paths across the die from the rest of the host bridge.

# name, x0, y0, x1, y1 (tiles), then instance-name prefixes
REGIONS = [
    ("sdram_command", 1, 38, 12, 62, ["u_sdram.u_engine.", "u_sdram.u_arbiter.", "u_sdram.u_bridge_reset."]),
    ("sdram_strip",   1,  8, 16, 93, ["u_sdram."]),
    ("usb_edge",    104,  8, 125, 88, ["u_host.u_port."]),
]


def constrain(regions):
    held = set()
    for name, x0, y0, x1, y1, prefixes in regions:
        ctx.createRectangularRegion(name, x0, y0, x1, y1)
        count = 0
        for cell_name, _cell in ctx.cells:
            if cell_name in held or not cell_name.startswith(tuple(prefixes)):
                continue
            ctx.constrainCellToRegion(cell_name, name)
            held.add(cell_name)
            count += 1
        if count == 0:
            raise RuntimeError(f"floorplan: no cell starts with {' or '.join(prefixes)}")
        print(f"floorplan: {count} cells held in {name} (x {x0} to {x1}, y {y0} to {y1})")


constrain(REGIONS)

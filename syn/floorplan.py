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

SDRAM_REGION = ("sdram_strip", 1, 8, 16, 93)   # name, x0, y0, x1, y1 (tiles)
SDRAM_PREFIX = "u_sdram."


def constrain(region, prefix):
    name, x0, y0, x1, y1 = region
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    count = 0
    for cell_name, _cell in ctx.cells:
        if cell_name.startswith(prefix):
            ctx.constrainCellToRegion(cell_name, name)
            count += 1
    if count == 0:
        raise RuntimeError(f"floorplan: no cell starts with {prefix}")
    print(f"floorplan: {count} cells of {prefix}* held in {name} "
          f"(x {x0} to {x1}, y {y0} to {y1})")


constrain(SDRAM_REGION, SDRAM_PREFIX)

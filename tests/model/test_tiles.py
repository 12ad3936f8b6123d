# -----------------------------------------------------------------------------
# test_tiles.py
# Balanced tile list and tile-order sweeps at both widths
# -----------------------------------------------------------------------------
import re
import subprocess

import numpy
import pytest

import model_cli

TILE_ROWS = 32
WIDTHS = (62, 56)


@pytest.fixture(scope="module", autouse=True)
def driver():
    try:
        model_cli.build()
    except model_cli.ToolError as error:
        pytest.fail(str(error))


def driver_lines(*arguments):
    command = [str(model_cli.DRIVER), *arguments]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        pytest.fail(f"{' '.join(command)} exited {result.returncode}\n{result.stdout[-2000:]}\n{result.stderr[-2000:]}")
    return [line.split() for line in result.stdout.splitlines() if not line.startswith("#")]


def tile_list(nx, ny, cols, rows):
    lines = driver_lines("tiles", "--shape", f"{nx}x{ny}x5", "--tile", f"{cols}x{rows}")
    return [tuple(int(field) for field in line) for line in lines]


def ceiling(numerator, denominator):
    return -(-numerator // denominator)


# -----------------------------------------------------------------------------
# Tile list
# -----------------------------------------------------------------------------
def tile_faults(nx, ny, cols, rows):
    """Every way in which the tile list of one shape breaks the balanced rule."""
    listed = tile_list(nx, ny, cols, rows)
    interior_cols, interior_rows = nx - 4, ny - 4
    across = ceiling(interior_cols, cols - 4)
    down = ceiling(interior_rows, rows - 4)
    faults = []
    if len(listed) != across * down:
        return [f"{len(listed)} tiles, ceiling formula gives {across} x {down}"]
    if [entry[0] for entry in listed] != list(range(len(listed))):
        faults.append("tiles not listed in index order")

    grid = [[listed[ty * across + tx] for tx in range(across)] for ty in range(down)]
    widths, heights = [], []
    for tx in range(across):
        column = {(entry[1], entry[3]) for entry in (grid[ty][tx] for ty in range(down))}
        if len(column) != 1:
            faults.append(f"tile column {tx} has origins and widths {sorted(column)}")
        widths.append((grid[0][tx][1], grid[0][tx][3] - 4))
    for ty in range(down):
        row = {(entry[2], entry[4]) for entry in grid[ty]}
        if len(row) != 1:
            faults.append(f"tile row {ty} has origins and heights {sorted(row)}")
        heights.append((grid[ty][0][2], grid[ty][0][4] - 4))

    # Interior widths and heights
    interior_widths = [width for _x0, width in widths]
    interior_heights = [height for _y0, height in heights]
    if any(width % 2 or width < 2 or width > cols - 4 for width in interior_widths):
        faults.append(f"interior widths {interior_widths} not even within 2 to {cols - 4}")
    if any(height < 1 or height > rows - 4 for height in interior_heights):
        faults.append(f"interior heights {interior_heights} not within 1 to {rows - 4}")
    if max(interior_widths) - min(interior_widths) > 2:
        faults.append(f"interior widths {interior_widths} differ by more than two")
    if max(interior_heights) - min(interior_heights) > 1:
        faults.append(f"interior heights {interior_heights} differ by more than one")
    if interior_widths != sorted(interior_widths, reverse=True):
        faults.append(f"interior widths {interior_widths} not wider first")
    if interior_heights != sorted(interior_heights, reverse=True):
        faults.append(f"interior heights {interior_heights} not taller first")

    # Interior covered exactly once
    cover = numpy.zeros((ny, nx), dtype=int)
    for entry in listed:
        _index, x0, y0, width, height = entry
        if x0 < 0 or y0 < 0 or x0 + width > nx or y0 + height > ny:
            faults.append(f"tile {entry} reaches outside the subdomain")
            continue
        cover[y0 + 2:y0 + height - 2, x0 + 2:x0 + width - 2] += 1
    if (cover[2:ny - 2, 2:nx - 2] != 1).any() or cover.sum() != interior_cols * interior_rows:
        faults.append("interior not covered exactly once")
    return faults


def swept_shapes():
    shapes = {(nx, ny) for nx in range(6, 262, 2) for ny in (5, 6, 7, 12, 31, 32, 33, 34, 60, 61, 62, 96, 192)}
    shapes |= {(nx, ny) for nx in (6, 8, 64, 128, 512) for ny in range(5, 200)}
    shapes |= {(2046, 76), (1100, 20), (20, 1100), (6, 2047), (512, 32), (128, 96), (64, 192), (192, 64)}
    return sorted(shapes)


@pytest.mark.parametrize("cols, rows", [(62, TILE_ROWS), (56, TILE_ROWS), (8, 6)])
def test_tile_list_follows_balanced_rule(cols, rows):
    """Counts by the ceiling formula, index order, one width per tile column and
    one height per tile row, even interior widths differing by at most two and
    heights by at most one, wider and taller tiles first, and the interior
    covered exactly once, on every shape of the sweep."""
    shapes = swept_shapes()
    failed = {}
    for nx, ny in shapes:
        faults = tile_faults(nx, ny, cols, rows)
        if faults:
            failed[(nx, ny)] = faults
    print(f"tile {cols}x{rows}: {len(shapes)} shapes, {len(failed)} failing")
    assert not failed, "\n".join(f"{shape}: {'; '.join(faults)}" for shape, faults in list(failed.items())[:20])


@pytest.mark.parametrize("shape, cols, widths, heights", [
    ((512, 32), 62, [62] * 2 + [60] * 7, [32]),
    ((512, 32), 56, [56] * 4 + [54] * 6, [32]),
    ((128, 96), 62, [46, 46, 44], [27] * 4),
    ((64, 192), 62, [34, 34], [31] * 6 + [30]),
    ((64, 33), 62, [34, 34], [19, 18]),
])
def test_tile_list_examples(shape, cols, widths, heights):
    """Widths and heights with the halo, worked by hand from the rule."""
    listed = tile_list(*shape, cols, TILE_ROWS)
    across = len(widths)
    assert [entry[3] for entry in listed[:across]] == widths
    assert [entry[4] for entry in listed[::across]] == heights
    assert [entry[1] for entry in listed[:across]] == [sum(widths[:tx]) - 4 * tx for tx in range(across)]


@pytest.mark.parametrize("shape", [(64, 33), (112, 12), (60, 33)])
@pytest.mark.parametrize("cols", WIDTHS)
def test_order_covers_interior_once(shape, cols):
    """euler_model order visits tiles in index order, runs (W - 3)(H - 3)(Nz - 3)
    evaluations in each, and flags every interior cell exactly once."""
    nx, ny = shape
    nz = 5
    listed = tile_list(nx, ny, cols, TILE_ROWS)
    order = numpy.array(driver_lines("order", "--shape", f"{nx}x{ny}x{nz}", "--tile", f"{cols}x{TILE_ROWS}"),
                        dtype=int)
    assert (numpy.diff(order[:, 0]) >= 0).all()
    counts = numpy.bincount(order[:, 0], minlength=len(listed))
    assert counts.tolist() == [(width - 3) * (height - 3) * (nz - 3) for _i, _x, _y, width, height in listed]
    interior = order[order[:, 4] == 1]
    cover = numpy.zeros((nz, ny, nx), dtype=int)
    numpy.add.at(cover, (interior[:, 3], interior[:, 2], interior[:, 1]), 1)
    assert (cover[2:nz - 2, 2:ny - 2, 2:nx - 2] == 1).all()
    assert cover.sum() == (nx - 4) * (ny - 4) * (nz - 4)


# -----------------------------------------------------------------------------
# Tile order against the full mesh
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("width", (64, 60, 112))
@pytest.mark.parametrize("height", (33, 12))
def test_balanced_tile_order_equals_full_mesh(width, height):
    """Shapes that left edge tiles of 6 to 12 cells or of 5 rows at one width
    or both under the fixed-step rule. At both widths the driver's tile-order
    sweep equals its full-mesh sweep and the host's padded evaluation in both
    sweeps, and the two widths give the same words."""
    shape = (width, height, 6)
    results = {}
    for cols in WIDTHS:
        name = f"balanced_{width}x{height}_{cols}"
        try:
            entry = model_cli.make_case(name, "random", shape, sweeps=2, seed=2, tile=(cols, TILE_ROWS))
        except model_cli.ToolError as error:
            pytest.fail(str(error))
        checks = re.findall(r"tile==full (\w+)  host interface (\w+)", entry.output)
        assert checks == [("yes", "yes")] * 2, entry.output
        across = ceiling(width - 4, cols - 4)
        down = ceiling(height - 4, TILE_ROWS - 4)
        assert entry.meta["tile"] == [cols, TILE_ROWS]
        assert entry.meta["tiles"] == across * down
        results[cols] = entry
    for sweep in (1, 2):
        differing = int((results[62].state_words(sweep) != results[56].state_words(sweep)).sum())
        assert differing == 0, f"sweep {sweep}: {differing} words differ between widths 62 and 56"

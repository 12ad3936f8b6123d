# -----------------------------------------------------------------------------
# test_sweep_sequencer.py
# Sweep sequencer tiles against the balanced tiling rule
# -----------------------------------------------------------------------------
import random
import re
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from conftest import BUILD, REPO, verilator_bench  # noqa: E402

RTL = ["rtl/core/stencil_core_pkg.sv", "rtl/host/host_if_pkg.sv", "rtl/core/sweep_sequencer.sv"]
BENCH = "tests/engine/tb_sweep_sequencer.sv"

TILE_ROWS = 32
BUFFER_WORDS = 0x360000
COLUMN_BASE = 0xA21000
BUFFERS = (0, 1, 2)

# Cycles within which the tile count must hold its final value after a
# parameter change or a core reset, and the shares of the interior must be
# ready. A host may read TILES soon after a START.
COUNT_CYCLES = 12
SHARE_CYCLES = 26

TILE_LINE = re.compile(r"^tile (\d+) width (\d+) height (\d+) halo (\d+) start (\d+) output (\d+) "
                       r"column (\d+) rows (\d+) records (\d+) i (\d+) j (\d+)$")
COUNT_LINE = re.compile(r"^count (\w+) tiles (\d+) after (\d+) cycles, shares after (\d+)$")
DONE_LINE = re.compile(r"^done (\w+) tiles (\d+)$")

DIRECTED = [(512, 32), (128, 96), (64, 192), (192, 64), (1100, 20), (20, 1100), (2046, 76),
            (6, 5), (62, 32), (56, 32), (64, 33), (160, 80), (110, 7), (60, 33)]


def split(interior, tile_interior, unit):
    """Origins and interior sizes of one axis: the interior in whole units
    shared as evenly as possible, the larger shares first."""
    count = -(-interior // tile_interior)
    shares = interior // unit
    share, extra = divmod(shares, count)
    sizes = [unit * (share + (index < extra)) for index in range(count)]
    origins = [sum(sizes[:index]) for index in range(count)]
    return origins, sizes


def expected_tiles(nx, ny, tile_cols):
    """Every tile's sequencer outputs in index order."""
    x_origins, widths = split(nx - 4, tile_cols - 4, 2)
    y_origins, heights = split(ny - 4, TILE_ROWS - 4, 1)
    row_words = 9 * nx // 2
    plane_words = ny * row_words
    tiles = []
    for y0, inner_height in zip(y_origins, heights):
        for x0, inner_width in zip(x_origins, widths):
            corner = 9 * (y0 * nx + x0) // 2
            first_row = corner + 2 * plane_words + 2 * row_words + 9
            tiles.append({
                "width": inner_width + 4, "height": inner_height + 4,
                "halo": BUFFERS[0] * BUFFER_WORDS + corner,
                "start": BUFFERS[1] * BUFFER_WORDS + first_row,
                "output": BUFFERS[2] * BUFFER_WORDS + first_row,
                "column": COLUMN_BASE + 8 * ((y0 + 1) * nx + x0 + 1),
                "rows": inner_height + 1, "records": inner_width + 1,
                "i": x0 + 2, "j": y0 + 2})
    return tiles


def shapes(seed):
    generator = random.Random(seed)
    chosen = list(DIRECTED)
    while len(chosen) < len(DIRECTED) + 12:
        nx = 2 * generator.randint(3, 1023)
        ny = generator.randint(5, 2047)
        if nx * ny * 5 <= 786432:
            chosen.append((nx, ny))
    return chosen


def run_bench(tile_cols, cases):
    folder = BUILD / "engine" / f"sweep_sequencer_{tile_cols}"
    folder.mkdir(parents=True, exist_ok=True)
    shape_file = folder / "shapes.txt"
    resumes = {}
    lines = []
    for nx, ny in cases:
        count = len(expected_tiles(nx, ny, tile_cols))
        resumes[(nx, ny)] = count // 2
        lines.append(f"{nx} {ny} {count // 2}")
    shape_file.write_text("\n".join(lines) + "\n")
    code, output = verilator_bench(folder, [REPO / path for path in RTL] + [REPO / BENCH], "tb_sweep_sequencer",
                                   options=("-O2", "-CFLAGS", "-O2", "+define+SIMULATION", f"-GTILE_COLS={tile_cols}"),
                                   args=(f"+shapes={shape_file}",))
    return code, output, resumes


def parse(output):
    """Tile lines, count lines and done lines of each shape in bench order."""
    runs = []
    for line in output.splitlines():
        if line.startswith("shape "):
            nx, ny = map(int, line.split()[1:])
            runs.append({"shape": (nx, ny), "counts": {}, "start": [], "resume": [], "done": {}, "phase": "start"})
        elif (match := TILE_LINE.match(line)) and runs:
            values = list(map(int, match.groups()))
            keys = ("index", "width", "height", "halo", "start", "output", "column", "rows", "records", "i", "j")
            runs[-1][runs[-1]["phase"]].append(dict(zip(keys, values)))
        elif (match := COUNT_LINE.match(line)) and runs:
            runs[-1]["counts"][match[1]] = (int(match[2]), int(match[3]), int(match[4]))
        elif (match := DONE_LINE.match(line)) and runs:
            runs[-1]["done"][match[1]] = int(match[2])
            runs[-1]["phase"] = "resume"
    return runs


@pytest.mark.parametrize("tile_cols", [62, 56])
def test_balanced_tiles(tile_cols):
    """Every tile of every shape has the width, height, bases, header origin
    and index of the balanced tiling rule, after a start and after a resume
    in mid-sweep, and the tile count holds its value within COUNT_CYCLES of
    a parameter change or a core reset."""
    cases = shapes(tile_cols)
    code, output, resumes = run_bench(tile_cols, cases)
    assert code == 0 and "PASS" in output and "%Error" not in output, output[-3000:]

    runs = parse(output)
    assert [run["shape"] for run in runs] == cases, output[-3000:]
    for run in runs:
        nx, ny = run["shape"]
        tiles = expected_tiles(nx, ny, tile_cols)
        label = f"{nx} x {ny} at {tile_cols}"
        for event in ("change", "reset"):
            count, cycles, share_cycles = run["counts"][event]
            assert count == len(tiles), f"{label}: count {count} after {event}, expected {len(tiles)}"
            assert cycles <= COUNT_CYCLES, f"{label}: count took {cycles} cycles after {event}"
            assert share_cycles <= SHARE_CYCLES, \
                f"{label}: shares took {share_cycles} cycles after {event}"
        assert run["done"] == {"start": len(tiles), "resume": len(tiles)}, f"{label}: {run['done']}"

        first = resumes[(nx, ny)]
        for phase, wanted in (("start", range(len(tiles))), ("resume", range(first, len(tiles)))):
            seen = run[phase]
            assert [tile["index"] for tile in seen] == list(wanted), f"{label} {phase}: tiles {[t['index'] for t in seen]}"
            for tile in seen:
                reference = tiles[tile["index"]]
                got = {key: tile[key] for key in reference}
                assert got == reference, f"{label} {phase} tile {tile['index']}: {got} against {reference}"


def test_rule_examples():
    """The reference split gives the widths and heights that the tiling rule
    states as examples."""
    def sizes(nx, ny):
        tiles = expected_tiles(nx, ny, 62)
        across = -(-(nx - 4) // 58)
        return [tile["width"] for tile in tiles[:across]], [tile["height"] for tile in tiles[::across]]

    assert sizes(512, 32) == ([62, 62] + [60] * 7, [32])
    assert sizes(128, 96) == ([46, 46, 44], [27] * 4)
    assert sizes(64, 192) == ([34, 34], [31] * 6 + [30])

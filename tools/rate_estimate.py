#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# rate_estimate.py
# Sweep-time estimate of a shape from its tiles
# -----------------------------------------------------------------------------
import argparse
import re
import sys
from fractions import Fraction
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
SCHEDULE_REPORT = REPO / "runs" / "schedule_report.txt"
CORE_PACKAGE = REPO / "rtl" / "core" / "stencil_core_pkg.sv"

CORE_HZ = 50_000_000

# 125 MHz SDRAM at 70% efficiency, in 32-bit words a core cycle
SDRAM_WORDS_PER_CYCLE = Fraction(125 * 70, 50 * 100)

# Two 144-bit cells fill nine SDRAM words
WORDS_PER_CELL = Fraction(9, 2)

# A row of evaluations must last DP_FLUX_STAGE + 4 cycles or more, so that
# every −y flux read follows its write
FLUX_READ_CYCLES = 4


class EstimateError(Exception):
    pass


# =============================================================================
# Constants from the committed sources
# =============================================================================
def schedule_figure(name, path=SCHEDULE_REPORT):
    """One figure of the schedule report header, such as II or DP_LATENCY."""
    try:
        text = path.read_text()
    except OSError as error:
        raise EstimateError(f"cannot read {path}: {error}")
    match = re.search(rf"^{re.escape(name)}\s+(\d+)\b", text, re.MULTILINE)
    if match is None:
        raise EstimateError(f"{path} gives no {name}")
    return int(match.group(1))


def package_constant(name, path=CORE_PACKAGE):
    try:
        text = path.read_text()
    except OSError as error:
        raise EstimateError(f"cannot read {path}: {error}")
    match = re.search(rf"localparam\s+int\s+{re.escape(name)}\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise EstimateError(f"{path} defines no {name}")
    return int(match.group(1))


def schedule():
    return {"II": schedule_figure("II"),
            "DP_FLUX_STAGE": schedule_figure("DP_FLUX_STAGE"),
            "DP_LATENCY": schedule_figure("DP_LATENCY")}


# =============================================================================
# Balanced tiles
# =============================================================================
def check_shape(nx, ny, nz, tile_cols, tile_rows):
    if nx % 2 or nx < 6 or ny < 5 or not 5 <= nz <= 256 or nx * ny * nz > 786_432:
        raise EstimateError(f"{nx} x {ny} x {nz} is not a legal shape "
                            "(Nx even and at least 6, Ny at least 5, Nz 5 to 256, at most 786,432 cells)")
    if tile_cols % 2 or not 6 <= tile_cols <= 64 or not 5 <= tile_rows <= 32:
        raise EstimateError(f"tile {tile_cols} x {tile_rows} is not supported "
                            "(TILE_COLS even, 6 to 64, TILE_ROWS 5 to 32)")


def tile_counts(nx, ny, tile_cols, tile_rows):
    across = -(-(nx - 4) // (tile_cols - 4))
    down = -(-(ny - 4) // (tile_rows - 4))
    return across, down


def tiles(nx, ny, tile_cols, tile_rows):
    """(W, H) of every tile in index order."""
    across, down = tile_counts(nx, ny, tile_cols, tile_rows)
    pairs = (nx - 4) // 2
    pair_share, wide_columns = divmod(pairs, across)
    row_share, tall_rows = divmod(ny - 4, down)

    geometry = []
    for ty in range(down):
        height = row_share + (ty < tall_rows) + 4
        for tx in range(across):
            width = 2 * (pair_share + (tx < wide_columns)) + 4
            geometry.append((width, height))
    return geometry


def tile_types(nx, ny, tile_cols, tile_rows):
    """[(W, H, count)] in order of first appearance."""
    counts = {}
    for size in tiles(nx, ny, tile_cols, tile_rows):
        counts[size] = counts.get(size, 0) + 1
    return [(width, height, count) for (width, height), count in counts.items()]


# =============================================================================
# Per plane of one tile
# =============================================================================
def plane_figures(width, height, figures):
    """Datapath and SDRAM cycles and words of one plane of a W x H tile."""
    ii = figures["II"]
    evaluations = (width - 3) * (height - 3)

    # Rows of a tile narrower than the −y flux rule allows are stretched
    shortest_row = -(-(figures["DP_FLUX_STAGE"] + FLUX_READ_CYCLES) // ii)
    row_slots = max(width - 2, shortest_row)
    datapath = ii * row_slots * (height - 3)

    # Halo rows in, interior segments from start-of-step and out
    halo = WORDS_PER_CELL * width * height
    segment = WORDS_PER_CELL * (width - 4) * (height - 4)
    words = halo + 2 * segment
    sdram = max(words / SDRAM_WORDS_PER_CYCLE, halo, segment)

    return {"evaluations": evaluations, "datapath": datapath, "sdram": sdram,
            "words": words, "halo": halo, "row_slots": row_slots,
            "bound": "datapath" if datapath >= sdram else "SDRAM"}


# =============================================================================
# Per sweep
# =============================================================================
def fill_cycles(width, height):
    """Window fill of 3H + 2 rows at one word a cycle on the halo port."""
    return (3 * height + 2) * WORDS_PER_CELL * width


def sweep_estimate(nx, ny, nz, tile_cols, tile_rows=None, figures=None):
    if tile_rows is None:
        tile_rows = package_constant("TILE_ROWS_DEFAULT")
    if figures is None:
        figures = schedule()
    check_shape(nx, ny, nz, tile_cols, tile_rows)

    planes = nz - 3
    types = []
    evaluations = slower = fills = 0
    for width, height, count in tile_types(nx, ny, tile_cols, tile_rows):
        plane = plane_figures(width, height, figures)
        types.append({"width": width, "height": height, "count": count, **plane})
        evaluations += count * plane["evaluations"] * planes
        slower += count * planes * max(plane["datapath"], plane["sdram"])
        fills += count * fill_cycles(width, height)

    tile_total = sum(entry["count"] for entry in types)
    drain = tile_total * figures["DP_LATENCY"]
    cycles = slower + fills + drain
    interior_cells = (nx - 4) * (ny - 4) * (nz - 4)

    across, down = tile_counts(nx, ny, tile_cols, tile_rows)
    halo_words = WORDS_PER_CELL * nz * (nx - 4 + 4 * across) * (ny - 4 + 4 * down)

    return {"shape": (nx, ny, nz), "tile_cols": tile_cols, "tile_rows": tile_rows,
            "types": types, "tiles": tile_total, "evaluations": evaluations,
            "per_new_cell": Fraction(evaluations, interior_cells),
            "slower": slower, "fills": fills, "drain": drain, "cycles": cycles,
            "interior_cells": interior_cells,
            "rate": Fraction(interior_cells * CORE_HZ) / cycles / 1_000_000,
            "halo_words": halo_words}


# =============================================================================
# Tables
# =============================================================================
def whole(value):
    return f"{round(value):,}"


def decimals(value, places=3):
    return f"{float(value):.{places}f}"


def shape_name(estimate):
    return " × ".join(str(size) for size in estimate["shape"])


def table(headings, rows):
    widths = [max(len(heading), *(len(row[index]) for row in rows)) for index, heading in enumerate(headings)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def tile_table(estimates):
    headings = ["Shape", "TILE_COLS", "Tile W×H", "Tiles", "Evaluations", "Datapath", "SDRAM", "Words",
                "Halo words", "Bound"]
    rows = []
    for estimate in estimates:
        for entry in estimate["types"]:
            rows.append([shape_name(estimate), str(estimate["tile_cols"]),
                         f"{entry['width']} × {entry['height']}", str(entry["count"]),
                         whole(entry["evaluations"]), whole(entry["datapath"]), whole(entry["sdram"]),
                         whole(entry["words"]), whole(entry["halo"]), entry["bound"]])
    return table(headings, rows)


def sweep_table(estimates):
    headings = ["Shape", "TILE_COLS", "Tiles", "Evaluations", "Per new cell", "Slower side", "Fills",
                "Drain", "Estimate (cycles)", "Rate (M/s)", "Halo words"]
    rows = []
    for estimate in estimates:
        rows.append([shape_name(estimate), str(estimate["tile_cols"]), str(estimate["tiles"]),
                     whole(estimate["evaluations"]), decimals(estimate["per_new_cell"]),
                     whole(estimate["slower"]), whole(estimate["fills"]), whole(estimate["drain"]),
                     whole(estimate["cycles"]), decimals(estimate["rate"]), whole(estimate["halo_words"])])
    return table(headings, rows)


# =============================================================================
# Command line
# =============================================================================
def parse_shape(text, default_cols):
    match = re.fullmatch(r"(\d+)x(\d+)x(\d+)(?::(\d+))?", text)
    if match is None:
        raise argparse.ArgumentTypeError(f"{text!r} is not NXxNYxNZ or NXxNYxNZ:TILE_COLS")
    nx, ny, nz = (int(field) for field in match.group(1, 2, 3))
    tile_cols = int(match.group(4)) if match.group(4) else default_cols
    return nx, ny, nz, tile_cols


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Tile types and sweep-time estimate of subdomain shapes at a 50 MHz core clock.")
    parser.add_argument("shapes", nargs="+", metavar="NXxNYxNZ[:TILE_COLS]",
                        help="shape, with the tile width if not TILE_COLS_DEFAULT (for example 512x32x48:56)")
    arguments = parser.parse_args(argv)

    try:
        default_cols = package_constant("TILE_COLS_DEFAULT")
        figures = schedule()
        estimates = []
        for text in arguments.shapes:
            nx, ny, nz, tile_cols = parse_shape(text, default_cols)
            estimates.append(sweep_estimate(nx, ny, nz, tile_cols, figures=figures))
    except argparse.ArgumentTypeError as error:
        parser.error(str(error))
    except EstimateError as error:
        print(f"rate_estimate: {error}", file=sys.stderr)
        return 1

    print(f"II {figures['II']}, DP_FLUX_STAGE {figures['DP_FLUX_STAGE']}, "
          f"DP_LATENCY {figures['DP_LATENCY']} from {SCHEDULE_REPORT.relative_to(REPO)}")
    print()
    print("Per plane of one tile")
    print()
    print(tile_table(estimates))
    print()
    print("Per sweep")
    print()
    print(sweep_table(estimates))
    return 0


if __name__ == "__main__":
    sys.exit(main())

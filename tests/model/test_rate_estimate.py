# -----------------------------------------------------------------------------
# test_rate_estimate.py
# Sweep-time estimate against the throughput tables
# -----------------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

import pytest

import model_cli

REPO = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(REPO / "tools"))
import rate_estimate  # noqa: E402

TILE_ROWS = 32

# =============================================================================
# Figures of the throughput tables, full-size rate shapes
# =============================================================================
# Shape, TILE_COLS, then per tile type: W, H, tiles, evaluations, datapath,
# SDRAM, words and halo words a plane, bound
TILE_TYPES = [
    ((128, 96, 64), 62, [(46, 27, 8,  1032,  8448,  8162, 14283, 5589, "datapath"),
                         (44, 27, 4,   984,  8064,  7786, 13626, 5346, "datapath")]),
    ((192, 64, 64), 62, [(52, 24, 6,  1029,  8400,  8146, 14256, 5616, "datapath"),
                         (50, 24, 6,   987,  8064,  7817, 13680, 5400, "datapath")]),
    ((64, 192, 64), 62, [(34, 31, 12,  868,  7168,  6876, 12033, 4743, "datapath"),
                         (34, 30, 2,   837,  6912,  6634, 11610, 4590, "datapath")]),
    ((512, 32, 48), 62, [(62, 32, 2,  1711, 13920, 13454, 23544, 8928, "datapath"),
                         (60, 32, 7,  1653, 13456, 13001, 22752, 8640, "datapath")]),
    ((512, 32, 48), 56, [(56, 32, 4,  1537, 12528, 12096, 21168, 8064, "datapath"),
                         (54, 32, 6,  1479, 12064, 11643, 20376, 7776, "datapath")]),
]

# Shape, TILE_COLS, tiles, evaluations, per new cell, slower side, fills,
# drain, estimate, rate (M/s), halo words
SWEEPS = [
    ((128, 96, 64), 62, 12, 743712, "1.087", 6090240, 203184, 2268, 6295692, "5.436", 4230144),
    ((192, 64, 64), 62, 12, 737856, "1.090", 6025824, 203796, 2268, 6231888, "5.430", 4230144),
    ((64, 192, 64), 62, 14, 737490, "1.090", 6090240, 202572, 2646, 6295458, "5.375", 4230144),
    ((512, 32, 48), 62, 9,  674685, "1.078", 5491440, 239904, 1701, 5733045, "5.458", 3760128),
    ((512, 32, 48), 56, 10, 675990, "1.080", 5512320, 241668, 1890, 5755878, "5.437", 3787776),
]


def label(row):
    (nx, ny, nz), cols = row[0], row[1]
    return f"{nx}x{ny}x{nz}:{cols}"


@pytest.fixture(scope="module")
def figures():
    try:
        return rate_estimate.schedule()
    except rate_estimate.EstimateError as error:
        pytest.fail(str(error))


# =============================================================================
# Full-size rate shapes
# =============================================================================
@pytest.mark.parametrize("row", TILE_TYPES, ids=label)
def test_tile_types(row, figures):
    shape, cols, expected = row
    estimate = rate_estimate.sweep_estimate(*shape, cols, TILE_ROWS, figures)
    got = [(entry["width"], entry["height"], entry["count"], entry["evaluations"], entry["datapath"],
            round(entry["sdram"]), entry["words"], entry["halo"], entry["bound"])
           for entry in estimate["types"]]
    assert got == expected


@pytest.mark.parametrize("row", SWEEPS, ids=label)
def test_sweep_estimate(row, figures):
    shape, cols, tiles, evaluations, per_new_cell, slower, fills, drain, cycles, rate, halo_words = row
    estimate = rate_estimate.sweep_estimate(*shape, cols, TILE_ROWS, figures)
    assert estimate["tiles"] == tiles
    assert estimate["evaluations"] == evaluations
    assert f"{float(estimate['per_new_cell']):.3f}" == per_new_cell
    assert estimate["slower"] == slower
    assert estimate["fills"] == fills
    assert estimate["drain"] == drain
    assert estimate["cycles"] == cycles
    assert f"{float(estimate['rate']):.3f}" == rate
    assert estimate["halo_words"] == halo_words


@pytest.mark.parametrize("row", SWEEPS, ids=label)
def test_halo_words_equal_tile_sum(row, figures):
    """The closed form equals 4.5 Nz Σ W · H, which the full-size runs count."""
    shape, cols = row[0], row[1]
    nx, ny, nz = shape
    estimate = rate_estimate.sweep_estimate(*shape, cols, TILE_ROWS, figures)
    tile_sum = sum(width * height for width, height in rate_estimate.tiles(nx, ny, cols, TILE_ROWS))
    assert estimate["halo_words"] == rate_estimate.WORDS_PER_CELL * nz * tile_sum


def test_command_prints_both_tables():
    command = [sys.executable, str(REPO / "tools" / "rate_estimate.py"), "128x96x64", "512x32x48:56"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    rows = [" ".join(line.split()) for line in result.stdout.splitlines() if line[:1].isdigit()]
    assert rows == [
        "128 × 96 × 64 62 46 × 27 8 1,032 8,448 8,162 14,283 5,589 datapath",
        "128 × 96 × 64 62 44 × 27 4 984 8,064 7,786 13,626 5,346 datapath",
        "512 × 32 × 48 56 56 × 32 4 1,537 12,528 12,096 21,168 8,064 datapath",
        "512 × 32 × 48 56 54 × 32 6 1,479 12,064 11,643 20,376 7,776 datapath",
        "128 × 96 × 64 62 12 743,712 1.087 6,090,240 203,184 2,268 6,295,692 5.436 4,230,144",
        "512 × 32 × 48 56 10 675,990 1.080 5,512,320 241,668 1,890 5,755,878 5.437 3,787,776",
    ]


# =============================================================================
# Narrow tiles and bad input
# =============================================================================
@pytest.mark.parametrize("width, row_slots", [(16, 17), (18, 17), (19, 17), (20, 18), (34, 32)])
def test_flux_rule_row_slots(width, row_slots, figures):
    """Rows of tiles narrower than 19 cells take 17 slots (136 cycles)."""
    plane = rate_estimate.plane_figures(width, 16, figures)
    assert plane["row_slots"] == row_slots
    assert plane["datapath"] == 8 * row_slots * 13


@pytest.mark.parametrize("shape, cols", [((127, 96, 64), 62), ((128, 4, 64), 62), ((128, 96, 4), 62),
                                         ((128, 96, 257), 62), ((128, 128, 64), 62), ((128, 96, 64), 66),
                                         ((128, 96, 64), 61)])
def test_illegal_input_refused(shape, cols, figures):
    with pytest.raises(rate_estimate.EstimateError):
        rate_estimate.sweep_estimate(*shape, cols, TILE_ROWS, figures)


def test_missing_schedule_figure(tmp_path):
    report = tmp_path / "schedule_report.txt"
    report.write_text("II               8\nDP_FLUX_STAGE    132\n")
    assert rate_estimate.schedule_figure("II", report) == 8
    with pytest.raises(rate_estimate.EstimateError):
        rate_estimate.schedule_figure("DP_LATENCY", report)


# =============================================================================
# Tiles against the model driver
# =============================================================================
@pytest.mark.parametrize("cols", (62, 56))
def test_tiles_equal_model(cols):
    try:
        model_cli.build()
    except model_cli.ToolError as error:
        pytest.fail(str(error))
    shapes = [(512, 32), (128, 96), (192, 64), (64, 192), (108, 96), (112, 96), (64, 64), (60, 96), (56, 96),
              (32, 96), (20, 96), (16, 16), (128, 12), (128, 33), (1100, 20), (20, 1100), (6, 5), (2046, 76)]
    for nx, ny in shapes:
        command = [str(model_cli.DRIVER), "tiles", "--shape", f"{nx}x{ny}x5", "--tile", f"{cols}x{TILE_ROWS}"]
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        assert result.returncode == 0, f"{' '.join(command)}: {result.stderr[-2000:]}"
        listed = [tuple(int(field) for field in line.split()[3:5])
                  for line in result.stdout.splitlines() if line and not line.startswith("#")]
        assert rate_estimate.tiles(nx, ny, cols, TILE_ROWS) == listed, f"{nx} x {ny} at {cols}"

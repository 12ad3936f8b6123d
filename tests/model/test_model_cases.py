# -----------------------------------------------------------------------------
# test_model_cases.py
# Physical and bit-level properties of the model's sweeps
# -----------------------------------------------------------------------------
"""The model driver writes case folders (SDRAM images of the state after
each sweep, shell included, and the coordinate records), and every property
below is computed here from those files. The driver's own exit status must
be 0 as well, since it compares the tile-order sweep with the full-mesh
sweep and with the host's padded evaluation. FP26 has a unit roundoff of
u = 2^-18 (Euler Stencil Subsystem: Specification, section 3.1).

Seen to fail: with the cx and cy products of a copy of the generated
kernel fed zero, test_uniform_pprime_stays_at_rest reached 6.4 times its
limit. With the three a_max values of a copy set to zero, the momentum
energy of test_stability_with_biased_states grew from 31,707 to 33,026.
One bit flipped in one tiling's state words failed
test_tilings_give_identical_bits with one word differing. Scaling the ρ' of
one shell cell by 1 + 2^-3 in sweeps 2 to 4 failed
test_periodic_domain_conserves_mass at 1.51 of its limit, while 1 + 2^-9
stayed at 0.023, so the mass checks only see gross conservation faults and
the bit-level identity of shared fluxes rests on the tiling test and on the
driver's own comparisons. In the closed box, a quarter of the largest |ρ'|
added to one cell gave 125 times the limit. The rest, uniform-flow,
divergence and reader checks failed on one nonzero rest value, one flipped
bit on a uniform level, a reported error of 2e-3 and reversed cells.
"""
import json
import os
import subprocess
import sys

import numpy
import pytest

import model_cli
from model_cli import REPO, Case

U = 2.0 ** -18
STABILITY_SWEEPS = int(os.environ.get("MODEL_STABILITY_SWEEPS", "200"))


def case(*arguments, **options):
    try:
        return model_cli.make_case(*arguments, **options)
    except model_cli.ToolError as error:
        pytest.fail(str(error))


@pytest.fixture(scope="module", autouse=True)
def driver():
    try:
        model_cli.build()
    except model_cli.ToolError as error:
        pytest.fail(str(error))


def cell_weights(case_folder):
    """Cell volume over Δx·Δy: Δz/m², as 1/(col_ax·lev_rdz) times Δx."""
    columns, levels = case_folder.columns(), case_folder.levels()
    return 1.0 / (columns["col_ax"][None, :, :] * levels["lev_rdz"][:, None, None])


def ulp(values):
    magnitude = numpy.abs(values)
    exponent = numpy.floor(numpy.log2(numpy.where(magnitude > 0, magnitude, 1.0)))
    return numpy.where(magnitude > 0, 2.0 ** (exponent - 17), 0.0)


# -----------------------------------------------------------------------------
# Case file reader
# -----------------------------------------------------------------------------
def test_reader_follows_cell_layout():
    """Cells packed by the layout of section 6.1 with Python integers."""
    rng = numpy.random.default_rng(5)
    cells = rng.integers(0, 1 << 26, size=(6, 5))
    words = []
    for pair in range(3):
        value = 0
        for half in range(2):
            for variable in range(5):
                value |= int(cells[2 * pair + half, variable]) << (144 * half + 26 * variable)
        words += [(value >> (32 * index)) & 0xFFFFFFFF for index in range(9)]
    unpacked = model_cli.unpack_cells(numpy.array(words, dtype=numpy.uint64), 6)
    assert (unpacked == cells).all()


# -----------------------------------------------------------------------------
# Rest and balance
# -----------------------------------------------------------------------------
def test_rest_stays_exactly_at_rest():
    """The base state is hydrostatic per level on the flat channel, so every
    perturbation stays exactly zero on a varying map factor."""
    rest = case("rest", "rest", (12, 10, 8), sweeps=6)
    for sweep in range(7):
        values = rest.state(sweep)
        assert (values == 0).all(), f"sweep {sweep}: largest |value| {numpy.abs(values).max(axis=(0, 1, 2))}"
    assert all(rest.sweep(number)["fp_flags"] == 0 for number in range(1, 7))


def test_uniform_pprime_stays_at_rest():
    """Uniform p' of 500 Pa at rest on a varying map factor must meet the
    tendency bounds of Euler Stencil Subsystem: Specification, section 2.6,
    on every interior cell: 2^-16·max(ax, ay)·p' for the horizontal
    momentum and 2^-15·rdz·p' for the vertical. The tendency is the sweep-1
    momentum divided by rk_c, because the momentum starts at zero."""
    balance = case("pprime", "pprime", (12, 10, 8), sweeps=1)
    pressure = 500.0
    columns, levels = balance.columns(), balance.levels()
    rk_c = float(model_cli.fp26_to_double(int(balance.sweep(1)["rk_c"], 16)))
    tendency = balance.interior(balance.state(1)) / rk_c
    ax = balance.interior(numpy.broadcast_to(columns["col_ax"], (balance.nz, balance.ny, balance.nx)))
    ay = balance.interior(numpy.broadcast_to(columns["col_ay"], (balance.nz, balance.ny, balance.nx)))
    rdz = balance.interior(numpy.broadcast_to(levels["lev_rdz"][:, None, None], (balance.nz, balance.ny, balance.nx)))

    horizontal_limit = 2.0 ** -16 * numpy.maximum(ax, ay) * pressure
    vertical_limit = 2.0 ** -15 * rdz * pressure
    horizontal = numpy.maximum(numpy.abs(tendency[..., 1]), numpy.abs(tendency[..., 2])) / horizontal_limit
    vertical = numpy.abs(tendency[..., 3]) / vertical_limit
    print(f"p' balance: horizontal at most {horizontal.max():.3f}, vertical at most {vertical.max():.3f} of the limit")
    assert horizontal.max() <= 1.0
    assert vertical.max() <= 1.0
    assert (balance.interior(balance.state(1))[..., 0] == 0).all()

    # Without the metric source the tendency would be cx·p', far above the limit
    metric = numpy.abs(columns["col_cx"]).max() * pressure
    assert metric > 4 * horizontal_limit.max()


# -----------------------------------------------------------------------------
# Conservation
# -----------------------------------------------------------------------------
def mass_drift(case_folder, sweeps):
    """Per sweep, |ΔM| over its rounding limit, where M = Σ ρ'·Δz/m² over
    every cell. Each cell's update rounds about eight times (flux difference,
    map product, three-way sum, the RK products and sums), each within
    u·(|ρ'_new| + |ρ'_old|), so 8u = 2^-15 of that sum bounds the drift."""
    weights = cell_weights(case_folder)
    ratios = []
    previous = case_folder.state(0)[..., 0]
    for sweep in range(1, sweeps + 1):
        current = case_folder.state(sweep)[..., 0]
        drift = abs((weights * current).sum() - (weights * previous).sum())
        limit = 2.0 ** -15 * (weights * (numpy.abs(current) + numpy.abs(previous))).sum()
        ratios.append(drift / limit)
        previous = current
    return ratios


def test_closed_box_conserves_mass():
    box = case("box", "box", (12, 10, 8), sweeps=20)
    assert box.meta["boundary"]["x"] == "wall" and box.meta["boundary"]["y"] == "wall"
    ratios = mass_drift(box, 20)
    print(f"closed box: mass drift at most {max(ratios):.4f} of the rounding limit")
    assert max(ratios) <= 1.0


def test_periodic_domain_conserves_mass():
    """Shell cells come from the host's routine and interior cells from the
    device's sweep, so the total over the periodic domain is conserved only
    if both use the same flux bits on the faces they share."""
    periodic = case("random_periodic", "random", (20, 16, 6), sweeps=4)
    assert periodic.meta["boundary"]["x"] == "periodic"
    ratios = mass_drift(periodic, 4)
    print(f"periodic domain: mass drift at most {max(ratios):.4f} of the rounding limit")
    assert max(ratios) <= 1.0


def test_uniform_flow_stays_uniform():
    """Every level stays bit-identical across i and j, shell included, so
    the host's shell cells match the device's interior cells of their level
    (design-review DR-04)."""
    flow = case("uniform", "uniform", (12, 10, 8), sweeps=4)
    for sweep in range(5):
        words = flow.state_words(sweep)
        for level in range(flow.nz):
            assert (words[level] == words[level, 0, 0]).all(), f"sweep {sweep}, level {level} is not uniform"
        values = flow.state(sweep)
        assert (values[..., 0] == 0).all() and (values[..., 3] == 0).all()
    assert numpy.abs(flow.state(0)[..., 1]).min() > 0


# -----------------------------------------------------------------------------
# Flux identity across tiles
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("shape, tiles", [((20, 16, 6), [(8, 6), (10, 7), (56, 32)]),
                                          ((60, 33, 6), [(56, 32), (62, 32), (2000, 2000)])])
def test_tilings_give_identical_bits(shape, tiles):
    """A single tile larger than the subdomain visits positions in full-mesh
    order, and smaller tiles put seams through the interior."""
    name = "x".join(map(str, shape))
    cases = [case(f"tiling_{name}_{width}x{height}", "random", shape, sweeps=2, seed=3, tile=(width, height))
             for width, height in tiles]
    counts = [entry.meta["tiles"] for entry in cases]
    assert len(set(counts)) == len(counts), f"tilings did not differ: {counts}"
    for sweep in (1, 2):
        reference = cases[-1].state_words(sweep)
        for entry, tile in zip(cases[:-1], tiles):
            differing = int((entry.state_words(sweep) != reference).sum())
            assert differing == 0, f"tile {tile}, sweep {sweep}: {differing} words differ"


# -----------------------------------------------------------------------------
# Stability and divergence error
# -----------------------------------------------------------------------------
def stability(sweeps, shape):
    run = case(f"stability_{sweeps}", "random", shape, sweeps=sweeps, seed=7, timeout=3600)
    first = numpy.abs(run.interior(run.state(0))).max(axis=(0, 1, 2))
    energy, largest = [], numpy.zeros(5)
    for sweep in range(0, sweeps + 1, 10):
        values = run.interior(run.state(sweep))
        assert numpy.isfinite(values).all(), f"sweep {sweep} is not finite"
        energy.append(float((values[..., 1:4] ** 2).sum()))
        largest = numpy.maximum(largest, numpy.abs(values).max(axis=(0, 1, 2)))
    print(f"stability over {sweeps} sweeps: momentum energy {energy[0]:.4g} -> {energy[-1]:.4g}, "
          f"largest |value| over the run / initial {numpy.round(largest / first, 2)}")
    assert energy[-1] < 0.5 * energy[0]
    assert (largest <= 2.5 * first).all()


def test_stability_with_biased_states():
    """Random states with 20 m/s velocity jumps between cells. The upwind
    biased face states give nonzero Rusanov dissipation, so the momentum
    energy must fall below half its start, and no variable may pass 2.5
    times its starting range at any tenth sweep. Energy is not required to
    fall monotonically, because the stratified base state trades kinetic
    and potential energy in gravity and sound waves."""
    stability(STABILITY_SWEEPS, (10, 9, 7))


@pytest.mark.slow
def test_stability_long_run():
    stability(4000, (10, 9, 7))


def graph_depth():
    graph = model_cli.BUILD / "graph.json"
    command = [sys.executable, str(REPO / "kernel/euler.py"), str(graph)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=REPO)
    if result.returncode != 0:
        pytest.fail(f"kernel/euler.py failed: {result.stderr[-2000:]}")
    nodes = json.loads(graph.read_text())["nodes"]
    depth = {}
    for node in nodes:
        depth[node["id"]] = 1 + max([depth.get(argument, 0) for argument in node["args"]] + [0])
    return max(depth.values())


def test_divergence_error_against_double():
    """The driver reports the L2 relative error of the FP26 divergence
    against its double-precision scheme. At most `depth` rounded operations
    of u each lie between the stencil and a cell's result, so depth·u bounds
    the relative error where flux differences do not cancel. The limit
    12·depth·u allows cancellation by a factor of 12 between opposite faces,
    which covers these cases. The near-zero divergences of the pprime and
    uniform cases give large relative errors and are only printed."""
    depth = graph_depth()
    limit = 12 * depth * U
    checked = [("random", (12, 10, 8)), ("bubble", (60, 33, 6)), ("box", (12, 10, 8))]
    printed = [("pprime", (12, 10, 8)), ("uniform", (12, 10, 8))]
    for kind, shape in checked + printed:
        entry = case(f"divergence_{kind}", kind, shape, sweeps=2)
        errors = [entry.sweep(number)["divergence_error"] for number in (1, 2)]
        print(f"divergence error {kind} {shape}: {errors} (limit {limit:.3g}, graph depth {depth})")
        if (kind, shape) in checked:
            assert all(error is not None for error in errors), f"{kind}: error not reported"
            assert max(errors) <= limit, f"{kind}: {max(errors)} above {limit:.3g}"

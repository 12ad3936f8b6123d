# -----------------------------------------------------------------------------
# test_model.py
# Model sweeps, host shell, balance cases and case images
# -----------------------------------------------------------------------------

import json
import os
import re
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
# make exports TEST_BUILD as $(BUILD)/tests and builds the model in $(BUILD)/model
BUILD = os.path.join(os.path.dirname(os.environ.get("TEST_BUILD", os.path.join(ROOT, "build", "tests"))), "model")
MODEL = os.path.join(BUILD, "euler_model")
FP26_CLI = os.path.join(BUILD, "fp26_cli")
CASES = os.path.join(ROOT, "tests", "cases")


@pytest.fixture(scope="module", autouse=True)
def built():
    subprocess.run(["make", "-s", "-C", os.path.join(ROOT, "model"), f"BUILD={BUILD}", "-j8"],
                   check=True)


def run(*args):
    return subprocess.run([MODEL, *args], capture_output=True, text=True)


def table(output):
    """Rows of the run command's budget table as lists of numbers."""
    rows = []
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 9 and fields[0].isdigit():
            rows.append([float(value) for value in fields])
    return rows


@pytest.mark.parametrize("kind,shape,tile", [
    ("random", "10x9x7", "8x6"),
    ("random", "12x10x9", "8x7"),
    ("bubble", "60x33x6", "56x32"),
    ("random", "6x36x5", "56x32"),
    ("random", "110x7x5", "56x32"),
    ("box", "14x12x8", "10x8"),
    ("flags", "10x9x7", "8x6"),
    ("random", "64x9x5", "62x32"),
])
def test_tile_order_equals_full_mesh(kind, shape, tile):
    """Tile order and full mesh give identical bits and flags, and the host's padded
    evaluation gives the device's interior, so fluxes at seams and at the shell agree.

    Seen to fail: reading the -y row delay one position early gave "tile==full NO", and
    shifting one padded column record gave "host interface NO"."""
    result = run("case", "--kind", kind, "--shape", shape, "--tile", tile, "--sweeps", "2")
    assert result.returncode == 0, result.stdout + result.stderr
    checks = re.findall(r"tile==full (\w+)  host interface (\w+)", result.stdout)
    assert checks == [("yes", "yes")] * 2


def test_rest_stays_at_rest():
    """Every variable stays exactly zero over 20 steps."""
    result = run("run", "--kind", "rest", "--shape", "10x8x8", "--steps", "20", "--every", "5",
                 "--check-every", "5")
    assert result.returncode == 0, result.stdout
    rows = table(result.stdout)
    assert len(rows) == 5
    assert all(value == 0.0 for row in rows for value in row[1:])


def test_uniform_flow_stays_uniform():
    """With a flat map every level stays bit-identical across i and j.

    Seen to fail: with the periodic map factor the driver reported the flow no longer
    horizontally uniform at step 2 and exited 1."""
    result = run("run", "--kind", "uniform", "--shape", "8x6x6", "--steps", "20", "--every", "2")
    assert result.returncode == 0, result.stdout


def test_uniform_pressure_at_rest():
    """A uniform p' = 500 Pa at rest on a varying map factor stays within the bounds.

    Seen to fail: without p' in the cx source term the horizontal ratio was 6.66."""
    result = run("pprime", "--shape", "16x12x8")
    assert result.returncode == 0, result.stdout
    ratios = [float(value) for value in re.findall(r"at most ([\d.]+)", result.stdout)]
    assert len(ratios) == 2 and max(ratios) <= 1.0


def test_closed_box_mass():
    """Mass in a closed box is kept to rounding: the drift after 100 steps stays under
    1e-4 of the perturbation mass. The rounding of the cell updates leaves about 1e-6.

    Seen to fail: without the normal-momentum sign flip at the walls the drift was 0.22."""
    result = run("run", "--kind", "box", "--shape", "12x10x10", "--steps", "100", "--every", "50",
                 "--check-every", "50")
    assert result.returncode == 0, result.stdout
    rows = table(result.stdout)
    assert len(rows) == 3
    assert max(abs(row[2]) for row in rows) < 1e-4


def test_divergence_error_printed_and_small():
    """The divergence error of each sweep is printed and stays below 1e-4, about
    thirteen times the FP26 unit roundoff of 2^-17."""
    result = run("case", "--kind", "random", "--shape", "10x9x7")
    errors = [float(value) for value in re.findall(r"overall ([\d.e+-]+)", result.stdout)]
    assert len(errors) == 2 and max(errors) < 1e-4


def test_flags_case_raises_invalid():
    """One cell outside the eos domain sets invalid in both sweeps and nothing else."""
    with open(os.path.join(CASES, "flags_10x9x7", "case.json")) as handle:
        case = json.load(handle)
    assert [sweep["fp_flags"] for sweep in case["sweeps"]] == [1, 1]
    assert all(sweep["fp_flags"] == 0 for name in os.listdir(CASES) if name != "flags_10x9x7"
               for sweep in json.load(open(os.path.join(CASES, name, "case.json")))["sweeps"])


def test_fp26_cli():
    """Known results and flags through the batch interface; a bad line fails."""
    lines = ("add 0fe0000 0fe0000\nmul 1020000 0fc0000\nrcp 1000000\nsqrt 1020000\n"
             "eos 0\nrcp 0\nsub 1fe0000 1fe0000\n")
    result = subprocess.run([FP26_CLI, "--batch"], input=lines, capture_output=True, text=True)
    assert result.returncode == 0
    assert result.stdout.split("\n")[:7] == [
        "1000000 0", "1000000 0", "0fc0000 0", "1000000 0", "0000000 0", "1fe0000 4", "1ff0000 1"]
    bad = subprocess.run([FP26_CLI, "--batch"], input="add 1\n", capture_output=True, text=True)
    assert bad.returncode == 1


def test_cases_current():
    """The committed case folders equal a fresh run of the driver."""
    subprocess.run(["make", "-s", "-C", os.path.join(ROOT, "model"), f"BUILD={BUILD}",
                    "check-cases"], check=True)


@pytest.mark.parametrize("name", sorted(os.listdir(CASES)) if os.path.isdir(CASES) else [])
def test_case_images(name):
    """Word counts, 26-bit fields and zero reserved bits in every image of a case."""
    folder = os.path.join(CASES, name)
    with open(os.path.join(folder, "case.json")) as handle:
        case = json.load(handle)
    nx, ny, nz = case["shape"]
    assert nx % 2 == 0

    def words(file):
        with open(os.path.join(folder, file)) as handle:
            lines = handle.read().split("\n")[:-1]
        assert all(re.fullmatch(r"[0-9a-f]{8}", line) for line in lines)
        return [int(line, 16) for line in lines]

    columns = words("columns.hex")
    levels = words("levels.hex")
    assert len(columns) == case["columns"]["words"] == 8 * nx * ny
    assert len(levels) == case["levels"]["words"] == 16 * nz
    assert all(word < 1 << 26 for word in columns + levels)
    assert all(columns[8 * n + 6] == columns[8 * n + 7] == 0 for n in range(nx * ny))
    assert all(levels[16 * n + 15] == 0 for n in range(nz))

    files = [case["initial"]["file"]] + [sweep["result"] for sweep in case["sweeps"]]
    assert len(files) == case["sweep_count"] + 1
    for file in files:
        image = words(file)
        assert len(image) == 9 * nx * ny * nz // 2
        for pair in range(0, len(image), 9):
            bits = sum(word << (32 * n) for n, word in enumerate(image[pair:pair + 9]))
            assert (bits >> 130) & 0x3FFF == 0 and bits >> 274 == 0


def test_uniform_case_layout():
    """Decoding the uniform case by the cell and pair layout of the specification,
    section 6, gives rho u = 10 rho-bar and rho v = -5 rho-bar on every cell of a level.

    Seen to fail: numbering cells as (j * Nz + k) * Nx + i put a cell on the wrong level."""
    folder = os.path.join(CASES, "uniform_8x6x6")
    with open(os.path.join(folder, "case.json")) as handle:
        nx, ny, nz = json.load(handle)["shape"]
    with open(os.path.join(folder, "state_0.hex")) as handle:
        image = [int(line, 16) for line in handle.read().split()]
    with open(os.path.join(folder, "levels.hex")) as handle:
        levels = [int(line, 16) for line in handle.read().split()]

    def value(word):
        sign = -1.0 if word >> 25 else 1.0
        exponent = (word >> 17) & 0xFF
        return 0.0 if exponent == 0 else sign * (1 + (word & 0x1FFFF) / 2 ** 17) * 2.0 ** (exponent - 127)

    for k in range(nz):
        density = value(levels[16 * k])
        for j in range(ny):
            for i in range(nx):
                cell = (k * ny + j) * nx + i
                pair = image[9 * (cell // 2):9 * (cell // 2) + 9]
                bits = sum(word << (32 * n) for n, word in enumerate(pair)) >> (144 * (cell % 2))
                fields = [(bits >> (26 * v)) & 0x3FFFFFF for v in range(5)]
                assert fields[0] == fields[3] == fields[4] == 0
                assert value(fields[1]) == pytest.approx(10.0 * density, rel=2.0 ** -16)
                assert value(fields[2]) == pytest.approx(-5.0 * density, rel=2.0 ** -16)


def fp26_value(word):
    sign = -1.0 if word >> 25 else 1.0
    exponent = (word >> 17) & 0xFF
    return 0.0 if exponent == 0 else sign * (1 + (word & 0x1FFFF) / 2 ** 17) * 2.0 ** (exponent - 127)


def test_level_records():
    """Level records of a case equal a separate derivation of the base state and of the
    z-face weights (exact for quadratics) to FP26 rounding.

    Seen to fail: with a growth of 1.02 instead of 1.03 a level the z-face weights differed."""
    import numpy

    folder = os.path.join(CASES, "random_10x9x7")
    with open(os.path.join(folder, "levels.hex")) as handle:
        words = [int(line, 16) for line in handle.read().split()]
    nz = len(words) // 16
    growth = 1.03

    def spacing(k):
        k = -1 - k if k < 0 else (2 * nz - 1 - k if k >= nz else k)
        return 100.0 * growth ** k

    def bottom(k):
        return sum(spacing(n) for n in range(k)) - sum(spacing(n) for n in range(k, 0))

    def base(z):
        r, cp, g, n2 = 287.04, 287.04 * 3.5, 9.80665, 1e-4
        decay = numpy.exp(-n2 * z / g)
        exner = 1.0 + g * g / (cp * n2 * 300.0) * (decay - 1.0)
        rt = 101325.0 * exner ** (cp / r - 1.0) / r
        return {"rho": rt * decay / 300.0, "rt": rt,
                "pb": 101325.0 * (r * rt / 101325.0) ** 1.4}

    def weights(first, z0):
        rows = []
        for p in range(3):
            row = []
            for n in range(3):
                a = bottom(first + n) - z0
                b = a + spacing(first + n)
                row.append((b ** (p + 1) - a ** (p + 1)) / ((p + 1) * (b - a)))
            rows.append(row)
        return numpy.linalg.solve(numpy.array(rows), numpy.array([1.0, 0.0, 0.0]))

    for k in range(nz):
        record = [fp26_value(word) for word in words[16 * k:16 * k + 16]]
        center = base(bottom(k) + 0.5 * spacing(k))
        face = base(bottom(k + 1))
        expected = [center["rho"], center["rt"], 1.0 / center["rt"], center["pb"],
                    1.0 / spacing(k), face["rho"], face["rt"], 1.0 / face["rt"], face["pb"],
                    *weights(k - 1, bottom(k + 1)), *weights(k, bottom(k + 1))]
        for name, got, want in zip(range(15), record, expected):
            assert got == pytest.approx(want, rel=2.0 ** -17), (k, name)
        assert record[15] == 0.0

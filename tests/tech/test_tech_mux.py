# -----------------------------------------------------------------------------
# test_tech_mux.py
# Equivalence proof of the tech_mux primitive mapping
# -----------------------------------------------------------------------------
"""The multiplexer cells are read without SIMULATION, as synthesis reads them,
so they instantiate LUT4, PFUMX and L6MUX21. Those primitives come from the
Yosys ECP5 simulation models (cells_sim.v), read as logic and not as
blackboxes. A combinational miter against tech_mux_ref.sv, written from the
wrapper's contract (out = in[sel] for sel < N, in[N - 1] for any larger
select), is then proved with sat for every input and every select value,
for N = 1 to 16 at widths 1 and 3. The primitive count of each mapping is
checked against the cell structure, so a behavioural cell cannot pass.

Each planted fault below is applied to a copy of one cell file, and the proof
is run at width 1 for every N. It must find a counterexample for exactly the
N whose padded input count uses the faulted cell, and prove the rest:

    mux2_init_inverted    tech_mux2_cell LUT4 INIT 16'hCACA becomes 16'hACAC,
                          so the select picks a when high
    mux4_pfumx_swapped    tech_mux4_cell PFUMX ALUT and BLUT exchanged
    mux8_init_one_bit     tech_mux8_cell u_lut3 INIT 16'hCACA becomes 16'hCACB,
                          so z is 1 for d[6] = d[7] = 0 with s = 6
    mux8_l6mux_swapped    tech_mux8_cell L6MUX21 D0 and D1 exchanged

A run that ends without either of the two sat verdicts fails the test. The
checks were also seen to fail with the cells read under SIMULATION (primitive
count, every N above 1), with the primitives read as blackboxes (their
undriven outputs differ from the reference) and against a reference that
returns in[0] past the last input (every N that is not a power of two).
"""
import json
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from conftest import BUILD, REPO, require_file, require_tool  # noqa: E402

CELLS = ["rtl/tech/tech_mux2_cell.sv", "rtl/tech/tech_mux4_cell.sv", "rtl/tech/tech_mux8_cell.sv"]
WRAPPER = "rtl/tech/tech_mux.sv"
REFERENCE = "tests/tech/tech_mux_ref.sv"
INPUT_COUNTS = range(1, 17)
WIDTHS = (1, 3)

PROVED = "SAT proof finished - no model found: SUCCESS!"
REFUTED = "SAT proof finished - model found: FAIL!"

# LUT4, PFUMX and L6MUX21 per output bit, by padded input count
PRIMITIVES_PER_BIT = {
    1:  (0, 0, 0),
    2:  (1, 0, 0),
    4:  (2, 1, 0),
    8:  (4, 2, 1),
    16: (9, 4, 2),
}

FAULTS = {
    "mux2_init_inverted": (
        "rtl/tech/tech_mux2_cell.sv",
        "LUT4 #(.INIT(16'hCACA)) u_lut",
        "LUT4 #(.INIT(16'hACAC)) u_lut",
        {2, *range(9, 17)},
    ),
    "mux4_pfumx_swapped": (
        "rtl/tech/tech_mux4_cell.sv",
        ".ALUT(high), .BLUT(low)",
        ".ALUT(low), .BLUT(high)",
        {3, 4},
    ),
    "mux8_init_one_bit": (
        "rtl/tech/tech_mux8_cell.sv",
        "LUT4 #(.INIT(16'hCACA)) u_lut3",
        "LUT4 #(.INIT(16'hCACB)) u_lut3",
        set(range(5, 17)),
    ),
    "mux8_l6mux_swapped": (
        "rtl/tech/tech_mux8_cell.sv",
        ".D0(quad[0]), .D1(quad[1])",
        ".D0(quad[1]), .D1(quad[0])",
        set(range(5, 17)),
    ),
}


def padded_count(count):
    return 1 if count == 1 else 1 << (count - 1).bit_length()


def prove(count, width, cells, folder):
    """Run the miter proof and return (proved, log)."""
    require_tool("yosys")
    for path in [*cells, REPO / WRAPPER, REPO / REFERENCE]:
        require_file(path)
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "yosys.log"
    for stale in (log, folder / "stat.json"):
        stale.unlink(missing_ok=True)

    # cells_sim.v includes cells_ff.vh twice, once through common_sim.vh, so
    # it is read with -overwrite. The wrapper's parameter-range assertion has
    # no sat model and is removed before the miter is built.
    script = folder / "proof.ys"
    script.write_text(f"""\
read_verilog -overwrite +/ecp5/cells_sim.v
read_verilog -sv {' '.join(map(str, cells))}
read_slang -G N={count} -G WIDTH={width} --top tech_mux {REPO / WRAPPER}
hierarchy -check -top tech_mux
tee -q -o {folder / 'stat.json'} stat -json

read_verilog -sv {REPO / REFERENCE}
chparam -set N {count} -set WIDTH {width} tech_mux_ref
chformal -remove
proc

miter -equiv -flatten -make_assert tech_mux_ref tech_mux miter
hierarchy -top miter
flatten
sat -verify -prove-asserts -enable_undef -set-def-inputs -show-ports miter
""")
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                            capture_output=True, text=True, timeout=120)
    text = log.read_text() if log.exists() else ""
    if result.returncode == 0 and PROVED in text:
        return True, text
    if result.returncode != 0 and REFUTED in text:
        return False, text
    pytest.fail(f"no sat verdict for N={count} WIDTH={width} (exit {result.returncode})\n"
                f"{text[-2000:]}\n{result.stderr[-2000:]}")


def primitive_count(stat_path):
    """LUT4, PFUMX and L6MUX21 instances under tech_mux, through the hierarchy."""
    modules = json.loads(require_file(stat_path).read_text())["modules"]

    def leaves(module):
        totals = dict.fromkeys(("LUT4", "PFUMX", "L6MUX21"), 0)
        for cell_type, number in modules[module]["num_cells_by_type"].items():
            base = cell_type.removeprefix("$paramod\\").split("\\")[0]
            key = cell_type if cell_type.startswith("$") else "\\" + cell_type
            if base in totals:
                totals[base] += number
            elif key in modules:
                for primitive, inner in leaves(key).items():
                    totals[primitive] += number * inner
        return totals

    return tuple(leaves("\\tech_mux").values())


def counterexample(log):
    values = {}
    for line in log.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] in ("\\in_sel", "\\in_in"):
            values[fields[0][4:]] = fields[2]
    return f"sel=0x{values.get('sel', '?')} in=0x{values.get('in', '?')}"


@pytest.mark.parametrize("width", WIDTHS)
@pytest.mark.parametrize("count", INPUT_COUNTS)
def test_mapping_equals_contract(count, width):
    folder = BUILD / "tech" / f"n{count:02d}_w{width}"
    proved, log = prove(count, width, [REPO / path for path in CELLS], folder)
    assert proved, f"N={count} WIDTH={width} differs from the contract: {counterexample(log)}"

    expected = tuple(width * number for number in PRIMITIVES_PER_BIT[padded_count(count)])
    assert primitive_count(folder / "stat.json") == expected


@pytest.mark.parametrize("name", sorted(FAULTS))
def test_proof_catches_planted_fault(name):
    path, original, planted, failing = FAULTS[name]
    source = require_file(REPO / path).read_text()
    assert source.count(original) == 1, f"fault site of {name} not found exactly once"

    # Faulted copy beside the two untouched cells
    folder = BUILD / "tech" / "faults" / name
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / Path(path).name
    copy.write_text(source.replace(original, planted))
    cells = [copy if cell == path else REPO / cell for cell in CELLS]

    refuted = {}
    for count in INPUT_COUNTS:
        proved, log = prove(count, 1, cells, folder / f"n{count:02d}")
        if not proved:
            refuted[count] = counterexample(log)
    for count, example in sorted(refuted.items()):
        print(f"{name} N={count}: {example}")
    assert set(refuted) == failing

# -----------------------------------------------------------------------------
# test_tech_copy_reg.py
# Register copies survive whole-image synthesis
# -----------------------------------------------------------------------------
"""copy_pair.sv holds two select registers whose next values come from equal
constant case tables, the pattern of every datapath unit. It is synthesized
the way syn/synth.sh reads the image (cells with read_verilog, the rest with
read_slang, then synth_ecp5 -nowidelut), and its flip-flops are counted.

With tech_copy_reg both 3-bit copies must remain, six flip-flops. The same
design with a plain register is the control: synthesis must merge the two
copies there, which shows that the count can tell kept copies from merged
ones. The control held three flip-flops when this test was written, and
tech_copy_reg with (* keep *) on a behavioural register also gave three.
"""
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from conftest import BUILD, REPO, require_file, require_tool  # noqa: E402

CELL = REPO / "rtl/tech/tech_copy_cell.sv"
WRAPPER = REPO / "rtl/tech/tech_copy_reg.sv"
DESIGN = REPO / "tests/tech/copy_pair.sv"
COPY_BITS = 2 * 3


def flip_flops(name, defines=()):
    require_tool("yosys")
    for path in (CELL, WRAPPER, DESIGN):
        require_file(path)
    folder = BUILD / "tech" / "copy" / name
    folder.mkdir(parents=True, exist_ok=True)
    stat = folder / "stat.txt"
    stat.unlink(missing_ok=True)
    slang_defines = " ".join(f"-D {define}" for define in defines)
    script = f"""\
read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
read_verilog -sv {CELL}
read_slang {slang_defines} {WRAPPER} {DESIGN} --top copy_pair
hierarchy -check -top copy_pair
synth_ecp5 -nowidelut -top copy_pair
tee -q -o {stat} stat
"""
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stderr[-2000:]
    counts = re.findall(r"^\s+(\d+)\s+TRELLIS_FF\s*$", require_file(stat).read_text(), re.M)
    assert counts, f"no TRELLIS_FF line in {stat}"
    return int(counts[-1])


def test_copies_are_kept():
    assert flip_flops("kept") == COPY_BITS


def test_plain_registers_merge():
    assert flip_flops("plain", ["PLAIN_REGISTER"]) < COPY_BITS

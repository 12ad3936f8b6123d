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

copy_enable_pair.sv holds three 4-bit copies of one enabled register, of
which two are read. With tech_copy_reg_en the two read copies must remain
and the unread one must go, eight flip-flops. Reading the third copy must
raise the count to twelve, and plain registers must merge below eight.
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

ENABLE_CELL = REPO / "rtl/tech/tech_copy_cell_en.sv"
ENABLE_WRAPPER = REPO / "rtl/tech/tech_copy_reg_en.sv"
ENABLE_DESIGN = REPO / "tests/tech/copy_enable_pair.sv"
ENABLE_COPY_BITS = 2 * 4


def flip_flops(name, defines=(), cell=CELL, wrapper=WRAPPER, design=DESIGN):
    require_tool("yosys")
    for path in (cell, wrapper, design):
        require_file(path)
    folder = BUILD / "tech" / "copy" / name
    folder.mkdir(parents=True, exist_ok=True)
    stat = folder / "stat.txt"
    stat.unlink(missing_ok=True)
    slang_defines = " ".join(f"-D {define}" for define in defines)
    script = f"""\
read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
read_verilog -sv {cell}
read_slang {slang_defines} {wrapper} {design} --top {design.stem}
hierarchy -check -top {design.stem}
synth_ecp5 -nowidelut -top {design.stem}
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


def enable_flip_flops(name, defines=()):
    return flip_flops(name, defines, ENABLE_CELL, ENABLE_WRAPPER, ENABLE_DESIGN)


def test_enable_copies_are_kept_and_unread_copy_removed():
    assert enable_flip_flops("enable_kept") == ENABLE_COPY_BITS


def test_enable_copy_count_sees_third_copy():
    assert enable_flip_flops("enable_third", ["READ_THIRD"]) == ENABLE_COPY_BITS + 4


def test_plain_enable_registers_merge():
    assert enable_flip_flops("enable_plain", ["PLAIN_REGISTER"]) < ENABLE_COPY_BITS

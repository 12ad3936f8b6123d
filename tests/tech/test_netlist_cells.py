# -----------------------------------------------------------------------------
# test_netlist_cells.py
# ECP5 netlist cell models against the RTL they replace
# -----------------------------------------------------------------------------
"""netlist_cells_block.sv holds block RAMs at 4, 9, 18 and 36 bits (the SRAM
wrapper at three widths, byte writes, a table ROM and a RAM read on a second
clock) and two multipliers. It is synthesized the way syn/synth.sh reads the
image, and the netlist runs beside the RTL under the cell models of
tb/sim/ecp5_netlist_cells.v for 100,000 cycles of random stimulus. Every
output must agree on every cycle.

The planted run swaps the two rows of a 36-bit word in a copy of the models,
so the ROM and the 36-bit RAMs read their halves crossed, and must fail.
"""
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from conftest import BUILD, REPO, require_file, require_tool, run, verilator_bench  # noqa: E402

CELLS = REPO / "tb/sim/ecp5_netlist_cells.v"
SRAM = REPO / "rtl/tech/tech_sram_1r1w.sv"
BLOCK = REPO / "tests/tech/netlist_cells_block.sv"
BENCH = REPO / "tests/tech/tb_netlist_cells.sv"
CYCLES = 100_000

ROW_PAIR = "row_pair = {first[0] ? 18'd0 : rows[first | 10'd1], rows[first]};"
ROW_PAIR_SWAPPED = "row_pair = {rows[first], first[0] ? 18'd0 : rows[first | 10'd1]};"


def yosys_cells():
    datdir = run(["yosys-config", "--datdir"]).stdout.strip()
    return require_file(Path(datdir) / "ecp5" / "cells_sim.v")


def netlist():
    require_tool("yosys")
    folder = BUILD / "tech" / "netlist_cells"
    folder.mkdir(parents=True, exist_ok=True)
    output = folder / "netlist.v"
    output.unlink(missing_ok=True)
    script = f"""\
read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
read_slang {require_file(SRAM)} {require_file(BLOCK)} --top netlist_cells_block
hierarchy -check -top netlist_cells_block
synth_ecp5 -nowidelut -top netlist_cells_block
rename netlist_cells_block netlist_cells_block_netlist
write_verilog -noattr {output}
"""
    run(["yosys", "-q", "-p", script], timeout=300)
    text = require_file(output).read_text()
    widths = set(re.findall(r"DATA_WIDTH_A\(32'd(\d+)\)", text))
    assert widths == {"4", "9", "18", "36"}, f"block RAM widths {sorted(widths)}"
    assert text.count("MULT18X18D ") == 2
    return output


def simulate(name, cells):
    folder = BUILD / "tech" / "netlist_cells" / name
    sources = [cells, netlist(), yosys_cells(), SRAM, BLOCK, BENCH]
    options = ["-Wno-MODDUP", f"-I{yosys_cells().parent}"]
    code, output = verilator_bench(folder, sources, "tb_netlist_cells", options=options)
    print(output[-3000:])
    counts = re.search(r"^(\d+) cycles, (\d+) mismatches$", output, re.M)
    assert counts, "no result line from the bench"
    assert int(counts.group(1)) == CYCLES
    return code, int(counts.group(2))


def test_netlist_matches_rtl():
    code, mismatches = simulate("models", require_file(CELLS))
    assert code == 0
    assert mismatches == 0


def test_swapped_rows_are_caught():
    text = require_file(CELLS).read_text()
    assert ROW_PAIR in text, "row pair line not found in the cell models"
    planted = BUILD / "tech" / "netlist_cells" / "planted_cells.v"
    planted.parent.mkdir(parents=True, exist_ok=True)
    planted.write_text(text.replace(ROW_PAIR, ROW_PAIR_SWAPPED))
    _, mismatches = simulate("planted", planted)
    assert mismatches > 0

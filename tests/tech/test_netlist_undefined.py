# -----------------------------------------------------------------------------
# test_netlist_undefined.py
# Undefined-constant check of synthesized netlists
# -----------------------------------------------------------------------------
"""reset_only_register.sv drives four tristate pins from a register that only
its asynchronous reset loads. read_slang turns that register into an
undefined constant, which tools/netlist_undefined.py must report at each of
the four tristate buffers. With the enables written as a constant the
netlist must come out clean. The same check runs on the whole image in
make netlist-undefined.
"""
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from conftest import BUILD, REPO, require_file, require_tool, run  # noqa: E402

DESIGN = REPO / "tests/tech/reset_only_register.sv"
CHECK = REPO / "tools/netlist_undefined.py"


def check(name, defines=()):
    require_tool("yosys")
    folder = BUILD / "tech" / "undefined"
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / f"{name}.json"
    netlist.unlink(missing_ok=True)
    slang_defines = " ".join(f"-D {define}" for define in defines)
    run(["yosys", "-q", "-p", f"read_slang {slang_defines} {require_file(DESIGN)} --top reset_only_register; "
         f"synth_ecp5 -nowidelut -top reset_only_register -json {netlist}"], timeout=300)
    result = subprocess.run([sys.executable, str(require_file(CHECK)), str(require_file(netlist)),
                             "--top", "reset_only_register"], capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    return result


def test_reset_only_register_is_reported():
    result = check("register")
    assert result.returncode == 1
    assert result.stdout.count("undefined constant at $_TBUF_") == 4


def test_constant_enables_are_clean():
    result = check("constant", ["CONSTANT_ENABLES"])
    assert result.returncode == 0
    assert "0 undefined pins" in result.stdout

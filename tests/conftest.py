# -----------------------------------------------------------------------------
# conftest.py
# Shared paths, tool lookup and markers for the test suites
# -----------------------------------------------------------------------------
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

THIS_MODULE = sys.modules[__name__]
REPO = Path(__file__).resolve().parent.parent
BUILD = Path(os.environ.get("TEST_BUILD", REPO / "build" / "tests"))

for folder in ("fp", "model", "datapath"):
    path = str(REPO / "tests" / folder)
    if path not in sys.path:
        sys.path.insert(0, path)


def pytest_configure(config):
    config.addinivalue_line("markers", "slow: long sweeps run outside CI (select with -m slow)")


def pytest_collection_modifyitems(config, items):
    if config.getoption("-m"):
        return
    skip_slow = pytest.mark.skip(reason="slow sweep, run with -m slow")
    for item in items:
        if "slow" in item.keywords:
            item.add_marker(skip_slow)


def require_file(path):
    """A missing input fails the test, never skips it."""
    path = Path(path)
    if not path.exists():
        pytest.fail(f"required file {path.relative_to(REPO) if path.is_relative_to(REPO) else path} is missing")
    return path


def require_tool(name):
    location = shutil.which(name)
    if location is None:
        pytest.fail(f"required tool {name} is not installed")
    return location


def run(command, cwd=REPO, timeout=600, **kwargs):
    """Run a command and fail the test with its output if it fails."""
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout, **kwargs)
    if result.returncode != 0:
        pytest.fail(f"{' '.join(map(str, command))} exited {result.returncode}\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}")
    return result


def place_and_route_probe(folder, reads, top, lpf):
    """Synthesize a small probe design and place and route it through syn/pnr.sh."""
    for tool in ("yosys", "nextpnr-ecp5", "ecppack"):
        require_tool(tool)
    folder = Path(folder)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    run(["yosys", "-q", "-p",
         "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; "
         f"{reads}; synth_ecp5 -top {top} -json {folder / 'probe.json'}"])
    run(["syn/pnr.sh", "--floorplan", "none"],
        env={**os.environ, "NETLIST": str(folder / "probe.json"), "OUT": str(folder), "LPF": str(lpf)})
    return folder


def verilator_bench(folder, sources, top, options=(), jobs=3, build_timeout=600, run_timeout=300, args=()):
    """Build a self-checking SystemVerilog bench with Verilator and run it once.

    Returns the exit code and the bench's output. A missing tool or source
    fails the test.
    """
    require_tool("verilator")
    for source in sources:
        require_file(source)
    objects = Path(folder) / "obj"
    objects.parent.mkdir(parents=True, exist_ok=True)
    if objects.exists():
        shutil.rmtree(objects)
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", *options,
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(jobs), "--top-module", top,
         "-Mdir", str(objects), "-o", "tb", *map(str, sources)], timeout=build_timeout)
    result = subprocess.run([str(objects / "tb"), *args], capture_output=True, text=True, timeout=run_timeout)
    return result.returncode, result.stdout + result.stderr


def pytest_pycollect_makemodule(module_path, parent):
    # Test modules under tests/ import helpers from this file by the name
    # conftest, which another conftest.py elsewhere in the repository can
    # take over in a whole-repository run. Put this one back before each of
    # them is imported.
    if Path(module_path).is_relative_to(REPO / "tests"):
        sys.modules["conftest"] = THIS_MODULE

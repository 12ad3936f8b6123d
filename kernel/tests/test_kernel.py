# -----------------------------------------------------------------------------
# test_kernel.py
# Kernel graph structure, constants and generated C++
# -----------------------------------------------------------------------------

import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "kernel"))

import euler  # noqa: E402
from graph import Graph, OP_CLASS, fp26_from_double, fp26_to_double  # noqa: E402

# make exports TEST_BUILD as $(BUILD)/tests and builds the model in $(BUILD)/model
FP26_CLI = os.path.join(os.path.dirname(os.environ.get("TEST_BUILD", os.path.join(ROOT, "build", "tests"))),
                        "model", "fp26_cli")


@pytest.fixture(scope="module")
def graph():
    return euler.build()


def test_export_members(graph, tmp_path):
    """The exported file has the members and node form of the kernel graph contract."""
    path = tmp_path / "graph.json"
    graph.write(str(path))
    data = json.loads(path.read_text())
    assert set(data) == {"inputs", "constants", "nodes", "outputs", "carry"}
    seen = set(data["inputs"]) | set(data["constants"])
    for node in data["nodes"]:
        assert set(node) == {"id", "op", "args", "group"}
        assert node["op"] in OP_CLASS
        assert all(arg in seen for arg in node["args"]), node
        seen.add(node["id"])
    assert list(data["outputs"]) == (
        [f"flux_p{axis}_{var}" for axis in "xyz" for var in euler.VARS]
        + [f"qn_{var}" for var in euler.VARS])
    assert data["carry"] == {f"flux_mx_{var}": f"flux_px_{var}" for var in euler.VARS}


def test_register_stencil(graph):
    """19 cells on 10 lines: 4 from plane k, 3 from k+1, 2 from k-1, 1 from k+2."""
    assert len(euler.STENCIL) == 19
    lines = {(dy, dz) for _, dy, dz in euler.STENCIL}
    per_plane = {dz: sum(1 for _, line_dz in lines if line_dz == dz) for dz in (-1, 0, 1, 2)}
    assert per_plane == {0: 4, 1: 3, -1: 2, 2: 1}
    cells = [name for name in graph.inputs if name.startswith("q_x")]
    assert len(cells) == 19 * 5


def test_faces_share_nothing():
    """Seen to fail: a y-face node that reads an x-face node is refused."""
    g = Graph()
    a = g.input("a")
    with g.group("flux_x"):
        x_face = a * a
    with g.group("flux_y"):
        y_face = x_face + a
    g.output("fx", x_face)
    g.output("fy", y_face)
    with pytest.raises(ValueError, match="reads n0 of flux_x"):
        g.check()


def test_op_counts(graph):
    """Each face needs its own two primitive states, so two of each special function."""
    counts = graph.counts()
    for face in ("flux_x", "flux_y", "flux_z"):
        assert counts[face]["RCP"] == counts[face]["SQRT"] == counts[face]["EOS"] == 2
    assert counts["cell"]["RCP"] == counts["cell"]["EOS"] == 1
    assert sum(sum(row.values()) for row in counts.values()) == len(graph.nodes)


def test_check_rejects_dead_node():
    """Seen to fail: a node that reaches no output is refused."""
    g = Graph()
    a = g.input("a")
    with g.group("cell"):
        used = a * a
        a + a
    g.output("y", used)
    with pytest.raises(ValueError, match="reach no output"):
        g.check()


def test_python_rounding_matches_library():
    """The graph's FP26 constants equal the C++ library's from_double."""
    if not os.path.exists(FP26_CLI):
        pytest.fail(f"{FP26_CLI} missing; build with make -C model")
    values = list(euler.CONSTANTS.values()) + [1e-30, 3.0e38, 1.0 + 2.0 ** -18, -0.1, 101325.0]
    lines = "".join(f"from_double {value!r}\n" for value in values)
    result = subprocess.run([FP26_CLI, "--batch"], input=lines, capture_output=True, text=True,
                            check=True)
    library = [int(line.split()[0], 16) for line in result.stdout.split("\n") if line]
    assert library == [fp26_from_double(value) for value in values]
    assert fp26_to_double(fp26_from_double(1.4)) == pytest.approx(1.4, rel=2.0 ** -17)


def run_emit_check(folder):
    return subprocess.run([sys.executable, os.path.join(ROOT, "kernel", "emit_cpp.py"),
                           "--check", "--out", str(folder)], capture_output=True, text=True)


def test_generated_kernel_current():
    """model/generated/kernel.cpp and kernel.h match a fresh emit."""
    result = run_emit_check(os.path.join(ROOT, "model", "generated"))
    assert result.returncode == 0, result.stderr


def test_generated_check_sees_edit(tmp_path):
    """Seen to fail: one changed operation in a copy of the kernel is reported."""
    for name in ("kernel.cpp", "kernel.h"):
        text = open(os.path.join(ROOT, "model", "generated", name)).read()
        if name == "kernel.cpp":
            text = text.replace("fp26::add(", "fp26::sub(", 1)
        (tmp_path / name).write_text(text)
    result = run_emit_check(tmp_path)
    assert result.returncode != 0 and "kernel.cpp" in result.stderr

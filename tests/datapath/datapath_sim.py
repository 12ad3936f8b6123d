#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# datapath_sim.py
# Build and run the datapath testbench
# -----------------------------------------------------------------------------
import os
import random
import re
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent.parent
BUILD = Path(os.environ.get("TEST_BUILD", REPO / "build" / "tests")) / "datapath"
BINARY = BUILD / "datapath_tb"
PACKAGE = REPO / "rtl/generated/euler_dp_pkg.sv"
KERNEL = REPO / "model/generated/kernel.cpp"
FROM_PREVIOUS = 0xFFFFFFFF

# The image's clock-gate wrapper, or the simulation model of the chip's cell
CLOCK_GATES = {
    "wrapper": REPO / "rtl/tech/tech_clock_gate.sv",
    "cell":    REPO / "tb/sim/tech_clock_gate.sv",
}

sys.path.insert(0, str(REPO / "tests/model"))
import model_cli  # noqa: E402


class ToolError(RuntimeError):
    pass


# -----------------------------------------------------------------------------
# Names on both sides
# -----------------------------------------------------------------------------
def package_constants():
    if not PACKAGE.exists():
        raise ToolError("rtl/generated/euler_dp_pkg.sv is missing")
    text = PACKAGE.read_text()
    return {name: int(value) for name, value in re.findall(r"localparam\s+int\s+(DP_\w+)\s*=\s*(\d+)\s*;", text)}


def package_readers():
    """Cluster mask of every operand input, by DP_IN name."""
    text = PACKAGE.read_text()
    found = re.findall(r"localparam\s+logic\s+\[DP_CLUSTERS-1:0\]\s+DP_READ_(\w+)\s*=\s*\d+'b([01]+)\s*;", text)
    return {name: int(mask, 2) for name, mask in found}


def kernel_names(array):
    if not KERNEL.exists():
        raise ToolError("model/generated/kernel.cpp is missing")
    match = re.search(array + r"\[\w+\]\s*=\s*\{(.*?)\};", KERNEL.read_text(), re.S)
    if not match:
        raise ToolError(f"kernel.cpp has no {array} table")
    return re.findall(r'"(\w+)"', match.group(1))


def write_map(path):
    """C++ tables from kernel input and output order to the datapath buses."""
    constants = package_constants()
    readers = package_readers()
    inputs, outputs = kernel_names("euler_input_names"), kernel_names("euler_output_names")
    operand, carry, previous = [], [], []
    variables = model_cli.VARIABLES
    for name in inputs:
        carried = re.fullmatch(r"flux_mx_(\w+)", name)
        delayed = re.fullmatch(r"flux_m([yz])_(\w+)", name)
        index = constants.get(f"DP_IN_{name.upper()}")
        if index is None and not carried:
            raise ToolError(f"kernel input {name} has no DP_IN index in the package")
        operand.append(-1 if carried else index)
        carry.append(variables.index(carried.group(1)) if carried else -1)
        previous.append(5 * "yz".index(delayed.group(1)) + variables.index(delayed.group(2)) if delayed else -1)
    if [name for name in outputs[:15]] != [f"flux_p{axis}_{var}" for axis in "xyz" for var in variables] or \
            outputs[15:] != [f"qn_{var}" for var in variables]:
        raise ToolError(f"kernel outputs are not px, py, pz, qn: {outputs}")
    flux = [constants[f"DP_OUT_{name.upper()}"] for name in outputs[:15]]
    result = [constants[f"DP_OUT_{name.upper()}"] for name in outputs[15:]]
    if constants["DP_N_IN"] != sum(1 for index in operand if index >= 0):
        raise ToolError(f"DP_N_IN {constants['DP_N_IN']} does not match the kernel's non-carried inputs")
    masks = [0] * constants["DP_N_IN"]
    for name in inputs:
        index = constants.get(f"DP_IN_{name.upper()}")
        if index is None:
            continue
        if not readers.get(name.upper()):
            raise ToolError(f"kernel input {name} has no DP_READ cluster mask in the package")
        masks[index] = readers[name.upper()]

    def table(kind, name, values):
        return f"static const int {name}[{len(values)}] = {{{', '.join(map(str, values))}}};\n"

    text = "#pragma once\n"
    for name in ("DP_N_IN", "DP_TAG_W", "DP_LATENCY", "DP_FLUX_STAGE", "DP_CLUSTERS"):
        text += f"constexpr int {name} = {constants[name]};\n"
    text += table("int", "operand_index", operand) + table("int", "carry_input", carry)
    text += table("int", "previous_source", previous) + table("int", "flux_index", flux)
    text += table("int", "result_index", result) + table("int", "operand_readers", masks)
    path.write_text(text)


# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
def sources(clock_gate="wrapper"):
    files = sorted((REPO / "rtl/generated").glob("*.sv"))
    files += [REPO / "rtl/core/dp_delay.sv"] if (REPO / "rtl/core/dp_delay.sv").exists() else []
    files += sorted((REPO / "rtl/fpu").glob("*.sv")) + sorted((REPO / "rtl/fpu/generated").glob("*.sv"))
    files += [path for path in sorted((REPO / "rtl/tech").glob("*.sv")) if path.name != "tech_clock_gate.sv"]
    files.append(CLOCK_GATES[clock_gate])
    # the package must come first
    files.sort(key=lambda path: path.name != "euler_dp_pkg.sv")
    return files


def binary(clock_gate="wrapper"):
    return BINARY if clock_gate == "wrapper" else BUILD / f"datapath_tb_{clock_gate}"


def build(clock_gate="wrapper"):
    BUILD.mkdir(parents=True, exist_ok=True)
    write_map(BUILD / "datapath_map.h")
    cpp = [REPO / "tests/datapath/harness/datapath_tb.cpp", KERNEL, REPO / "model/fp26.cpp"]
    for path in cpp + [CLOCK_GATES[clock_gate]]:
        if not path.exists():
            raise ToolError(f"{path.relative_to(REPO)} is missing")
    objects = BUILD / ("obj" if clock_gate == "wrapper" else f"obj_{clock_gate}")
    flags = f"-O2 -I{BUILD} -I{REPO / 'model'} -I{REPO / 'model/generated'}"
    command = ["verilator", "--cc", "--exe", "--build", "-j", "8", "-O2", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DSIMULATION",
               "--top-module", "euler_datapath", "--Mdir", str(objects), "-o", str(binary(clock_gate)),
               "-CFLAGS", flags] + [str(path) for path in sources(clock_gate) + cpp]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        raise ToolError("verilator is not installed")
    if result.returncode != 0:
        raise ToolError(f"datapath build failed\n{result.stdout[-2000:]}\n{result.stderr[-4000:]}")
    return binary(clock_gate)


# -----------------------------------------------------------------------------
# Evaluations from a model case
# -----------------------------------------------------------------------------
OFFSETS = {"m1": -1, "0": 0, "p1": 1, "p2": 2}


def raw_records(case, name, width, count):
    words = model_cli.read_hex(case.folder / name).reshape(-1, width)[:count]
    return (words & 0x3FFFFFF).astype(int)


def evaluations(case, count, seed, empty_percent=30, random_percent=5, disabled_percent=10):
    """Operand sets of consecutive row positions of a model case, second
    sweep, with random empty slots and disabled slots ahead of some and
    random words in a few."""
    rng = random.Random(seed)
    names = kernel_names("euler_input_names")
    state = case.state_words(1)
    start = case.state_words(0)
    columns = raw_records(case, "columns.hex", 8, case.nx * case.ny).reshape(case.ny, case.nx, 8)
    levels = raw_records(case, "levels.hex", 16, case.nz)
    sweep = case.sweep(2)
    column_fields = {name: index for index, name in enumerate(model_cli.COLUMN_FIELDS)}
    level_fields = {name: index for index, name in enumerate(model_cli.LEVEL_FIELDS)}
    variables = model_cli.VARIABLES

    positions = [(i, j, k) for k in range(1, case.nz - 2) for j in range(1, case.ny - 2) for i in range(1, case.nx - 2)]
    start_index = rng.randrange(len(positions))
    lines = []
    for number in range(count):
        i, j, k = positions[(start_index + number) % len(positions)]
        words = []
        for name in names:
            stencil = re.fullmatch(r"q_x(m1|0|p1|p2)_y(m1|0|p1|p2)_z(m1|0|p1|p2)_(\w+)", name)
            if stencil:
                dx, dy, dz = (OFFSETS[group] for group in stencil.groups()[:3])
                words.append(int(state[k + dz, j + dy, i + dx, variables.index(stencil.group(4))]))
            elif name.startswith("q0_"):
                words.append(int(start[k, j, i, variables.index(name[3:])]))
            elif name in column_fields:
                words.append(int(columns[j, i, column_fields[name]]))
            elif name in level_fields:
                words.append(int(levels[k, level_fields[name]]))
            elif name in ("rk_a", "rk_b", "rk_c"):
                words.append(int(sweep[name], 16))
            elif re.fullmatch(r"flux_m[yz]_\w+", name):
                words.append(FROM_PREVIOUS)
            elif name.startswith("flux_mx_"):
                words.append(0)
            else:
                raise ToolError(f"no operand source for kernel input {name}")
        if rng.randrange(100) < random_percent:
            for _ in range(rng.randint(1, 3)):
                words[rng.randrange(len(words))] = rng.getrandbits(26)
        interior = 2 <= i <= case.nx - 3 and 2 <= j <= case.ny - 3 and 2 <= k <= case.nz - 3
        gap = 0
        if rng.randrange(100) < empty_percent:
            gap = rng.choice([1, 1, 1, 2, 3, 8])
        disabled = rng.randint(1, 3) if rng.randrange(100) < disabled_percent else 0
        tag = (rng.getrandbits(7) << 1) | int(interior)
        lines.append(f"{gap} {disabled} {tag:x} " + " ".join(f"{word:x}" for word in words))
    return lines


def run(lines, seed=1, timeout=1800, clock_gate="wrapper"):
    if not binary(clock_gate).exists():
        build(clock_gate)
    path = BUILD / f"evaluations_{seed}.txt"
    path.write_text("\n".join(lines) + "\n")
    result = subprocess.run([str(binary(clock_gate)), str(path), str(seed)], capture_output=True, text=True,
                            timeout=timeout)
    summary_line = [line for line in result.stdout.splitlines() if line.startswith("evaluations ")]
    if not summary_line:
        raise ToolError(f"testbench gave no summary (exit {result.returncode})\n{result.stdout[-3000:]}\n{result.stderr[-2000:]}")
    fields = summary_line[0].split()
    summary = dict(zip(fields[::2], map(int, fields[1::2])))
    errors = [line for line in result.stdout.splitlines() if line.startswith("error ")]
    return result.returncode, summary, errors


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3) or sys.argv[1] != "build" or sys.argv[2:] and sys.argv[2] not in CLOCK_GATES:
        sys.exit(f"usage: datapath_sim.py build [{'|'.join(CLOCK_GATES)}]")
    try:
        print(build(*sys.argv[2:]))
    except (ToolError, model_cli.ToolError) as error:
        sys.exit(str(error))

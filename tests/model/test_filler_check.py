# -----------------------------------------------------------------------------
# test_filler_check.py
# Flush-run filler check, committed and planted values
# -----------------------------------------------------------------------------
import random
import re
import struct
import subprocess
import sys
import zlib
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parent.parent.parent
SCRIPT = REPO / "tools" / "filler_check.py"
PACKAGE = REPO / "rtl" / "host" / "host_link_pkg.sv"
sys.path.insert(0, str(REPO / "tools"))
import filler_check  # noqa: E402

# Interface document, section 1.3, until the package carries FILLER_WORD
INTERFACE_FILLER = 0x00000000
INTERFACE_WORD_1 = 0x101B2F50

# Planted values and the checks each one breaks. A header of two filler
# words has the CRC of a two-word filler payload, so (b) also breaks (d).
PLANTED = [
    (0xFFFFFFFF, ["d"]),        # one filler word is its own payload CRC
    (0xC3A55A3C, ["a"]),        # the sync word
    (0xE81BF913, ["b", "d"]),   # the only F with header CRC of (F, F) equal to F
    (0x000000E3, ["c"]),        # w1 0xA07900AC is an EVENT header of length 172
]


def run_script(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *arguments],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def constants():
    try:
        return filler_check.package_constants(PACKAGE)
    except filler_check.CheckError as error:
        pytest.fail(str(error))


# -----------------------------------------------------------------------------
# CRC against zlib
# -----------------------------------------------------------------------------
def test_crc_matches_zlib():
    words = random.Random(1).choices(range(1 << 32), k=64) + [0, 0xFFFFFFFF, 0xC3A55A3C]
    for first, second in zip(words, words[1:]):
        expected = zlib.crc32(struct.pack("<II", first, second))
        assert filler_check.header_crc(first, second) == expected
    for word in words[:8]:
        expected = [zlib.crc32(struct.pack("<I", word) * count) for count in range(1, 6)]
        assert list(filler_check.payload_crcs(word, 5)) == expected


def test_package_constants(constants):
    assert constants["SYNC_WORD"] == 0xC3A55A3C
    assert constants["MAX_LENGTH"] == 1024
    assert constants["DEVICE_TYPES"] == [0x81, 0x82, 0x83, 0x84, 0x85, 0x90, 0xA0]


# -----------------------------------------------------------------------------
# Committed filler value
# -----------------------------------------------------------------------------
def test_committed_filler(constants):
    if "FILLER_WORD" in constants:
        status, output = run_script()
        filler = constants["FILLER_WORD"]
    else:
        status, output = run_script("--filler", f"0x{INTERFACE_FILLER:08X}")
        filler = INTERFACE_FILLER
    assert status == 0, output
    assert f"filler 0x{filler:08X} passes every check" in output


def test_interface_word_1(constants):
    failures, solutions = filler_check.check(INTERFACE_FILLER, constants, report=lambda line: None)
    assert failures == []
    assert solutions == [INTERFACE_WORD_1]
    assert zlib.crc32(struct.pack("<II", INTERFACE_WORD_1, INTERFACE_FILLER)) == INTERFACE_FILLER


def test_word_1_solution_is_unique():
    filler = 0x5A5A0F0F
    solutions = filler_check.solve_word_1(filler)
    assert len(solutions) == 1
    rng = random.Random(2)
    for _ in range(2000):
        word = rng.getrandbits(32)
        assert (filler_check.header_crc(word, filler) == filler) == (word == solutions[0])


# -----------------------------------------------------------------------------
# Planted values
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("filler, expected", PLANTED, ids=[f"0x{value:08X}" for value, _ in PLANTED])
def test_planted_filler_fails(constants, filler, expected):
    failures, _ = filler_check.check(filler, constants, report=lambda line: None)
    assert failures == expected
    status, output = run_script("--filler", f"0x{filler:08X}")
    assert status == 1, output
    assert f"fails check {', '.join(expected)}" in output


def test_planted_payload_fails_at_one_word(constants):
    lines = []
    filler_check.check(0xFFFFFFFF, constants, report=lines.append)
    assert any(line.startswith("(d) FAIL: payloads of [1]") for line in lines)


# -----------------------------------------------------------------------------
# Package handling
# -----------------------------------------------------------------------------
def test_filler_read_from_package(tmp_path):
    text = PACKAGE.read_text()
    if "FILLER_WORD" not in text:
        text = text.replace("localparam int          MAX_LENGTH",
                            "localparam logic [31:0] FILLER_WORD = 32'hFFFF_FFFF;\n"
                            "  localparam int          MAX_LENGTH", 1)
    else:
        text = re.sub(r"FILLER_WORD\s*=\s*[^;]+;", "FILLER_WORD = 32'hFFFF_FFFF;", text)
    package = tmp_path / "host_link_pkg.sv"
    package.write_text(text)
    status, output = run_script("--package", str(package))
    assert status == 1, output
    assert "filler 0xFFFFFFFF fails check d" in output


def test_missing_filler_fails_clearly(tmp_path):
    lines = [line for line in PACKAGE.read_text().splitlines() if "FILLER_WORD" not in line]
    package = tmp_path / "host_link_pkg.sv"
    package.write_text("\n".join(lines))
    status, output = run_script("--package", str(package))
    assert status == 2
    assert "FILLER_WORD not found" in output


def test_missing_package_fails(tmp_path):
    status, output = run_script("--package", str(tmp_path / "absent.sv"), "--filler", "0")
    assert status == 2
    assert "cannot read" in output

#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# filler_check.py
# Exhaustive check that flush-run filler completes no packet
# -----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
PACKAGE = REPO / "rtl" / "host" / "host_link_pkg.sv"

CRC_POLY = 0xEDB88320
CRC_INIT = 0xFFFFFFFF
MASK = 0xFFFFFFFF


class CheckError(Exception):
    pass


# =============================================================================
# Constants from the link package
# =============================================================================
def verilog_number(text):
    text = text.replace("_", "").strip()
    match = re.fullmatch(r"(?:\d+)?'([hdb])([0-9a-fA-F]+)", text)
    if match:
        return int(match.group(2), {"h": 16, "d": 10, "b": 2}[match.group(1)])
    return int(text)


def package_constants(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    constants = {}
    for name, value in re.findall(r"localparam\b[^=;]*?\b(\w+)\s*=\s*([^;]+);", text):
        try:
            constants[name] = verilog_number(value)
        except ValueError:
            pass
    for name in ("SYNC_WORD", "MAX_LENGTH"):
        if name not in constants:
            raise CheckError(f"{name} not found in {path}")
    types = sorted(value for name, value in constants.items() if name.startswith("TY_"))
    if not types:
        raise CheckError(f"no device types (TY_*) found in {path}")
    constants["DEVICE_TYPES"] = types
    return constants


# =============================================================================
# CRC-32 as the framer computes it
# =============================================================================
def crc32_word(crc, word):
    for bit in range(32):
        if (crc ^ (word >> bit)) & 1:
            crc = (crc >> 1) ^ CRC_POLY
        else:
            crc >>= 1
    return crc


def header_crc(word_1, word_2):
    return ~crc32_word(crc32_word(CRC_INIT, word_1), word_2) & MASK


def payload_crcs(word, count):
    """Payload CRC words of 1 to count copies of one word."""
    crc = CRC_INIT
    for _ in range(count):
        crc = crc32_word(crc, word)
        yield ~crc & MASK


def solve_word_1(filler):
    """Every w1 whose header CRC with filler as word 2 equals filler.

    The CRC is affine over GF(2) in w1, so the system is solved by Gaussian
    elimination on the 32 columns.
    """
    offset = header_crc(0, filler)
    target = filler ^ offset
    pivots = {}
    null_space = []
    for bit in range(32):
        vector = header_crc(1 << bit, filler) ^ offset
        combination = 1 << bit
        for pivot in sorted(pivots, reverse=True):
            if vector >> pivot & 1:
                vector ^= pivots[pivot][0]
                combination ^= pivots[pivot][1]
        if vector:
            pivots[vector.bit_length() - 1] = (vector, combination)
        else:
            null_space.append(combination)
    solution = 0
    for pivot in sorted(pivots, reverse=True):
        if target >> pivot & 1:
            target ^= pivots[pivot][0]
            solution ^= pivots[pivot][1]
    if target:
        return []
    if len(null_space) > 16:
        raise CheckError(f"header CRC map has rank {32 - len(null_space)}, too many solutions to list")
    solutions = {solution}
    for vector in null_space:
        solutions |= {value ^ vector for value in solutions}
    return sorted(solutions)


def legal_header(word, device_types, max_length):
    packet_type = word >> 24
    zero = (word >> 11) & 0x1F
    length = word & 0x7FF
    return packet_type in device_types and zero == 0 and length <= max_length


# =============================================================================
# Checks
# =============================================================================
def check(filler, constants, report=print):
    failures = []
    sync = constants["SYNC_WORD"]
    max_length = constants["MAX_LENGTH"]
    device_types = constants["DEVICE_TYPES"]
    report(f"filler 0x{filler:08X}, sync 0x{sync:08X}, payloads up to {max_length} words")

    # (a) sync word
    if filler == sync:
        failures.append("a")
        report("(a) FAIL: filler equals the sync word")
    else:
        report("(a) pass: filler is not the sync word")

    # (b) header of two filler words
    crc = header_crc(filler, filler)
    if crc == filler:
        failures.append("b")
        report(f"(b) FAIL: header CRC of (F, F) is 0x{crc:08X}, equal to F")
    else:
        report(f"(b) pass: header CRC of (F, F) is 0x{crc:08X}")

    # (c) word 1 completed by filler
    solutions = solve_word_1(filler)
    for word in solutions:
        if header_crc(word, filler) != filler:
            raise CheckError(f"solved w1 0x{word:08X} does not pass its header CRC")
    legal = [word for word in solutions if legal_header(word, device_types, max_length)]
    listed = ", ".join(f"0x{word:08X}" for word in solutions) or "none"
    if legal:
        failures.append("c")
        report(f"(c) FAIL: w1 passing with (w1, F) is {listed}, a legal device header")
    else:
        report(f"(c) pass: w1 passing with (w1, F) is {listed}, no legal device header")

    # (d) payload of filler words
    hits = [count for count, crc in enumerate(payload_crcs(filler, max_length), 1) if crc == filler]
    if hits:
        failures.append("d")
        report(f"(d) FAIL: payloads of {hits[:8]} filler words pass their CRC")
    else:
        report(f"(d) pass: no payload of 1 to {max_length} filler words passes its CRC")
    return failures, solutions


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check that flush-run filler completes no packet")
    parser.add_argument("--package", type=Path, default=PACKAGE,
                        help="link package holding SYNC_WORD, MAX_LENGTH, TY_* and FILLER_WORD")
    parser.add_argument("--filler", type=lambda text: int(text, 0),
                        help="filler value, in place of the package's FILLER_WORD")
    args = parser.parse_args(argv)

    try:
        constants = package_constants(args.package)
        filler = args.filler
        if filler is None:
            if "FILLER_WORD" not in constants:
                raise CheckError(f"FILLER_WORD not found in {args.package}, give --filler")
            filler = constants["FILLER_WORD"]
        if not 0 <= filler <= MASK:
            raise CheckError(f"filler 0x{filler:X} is not a 32-bit word")
        failures, _ = check(filler, constants)
    except CheckError as error:
        print(f"filler_check: {error}", file=sys.stderr)
        return 2
    if failures:
        print(f"filler_check: filler 0x{filler:08X} fails check {', '.join(failures)}")
        return 1
    print(f"filler_check: filler 0x{filler:08X} passes every check")
    return 0


if __name__ == "__main__":
    sys.exit(main())

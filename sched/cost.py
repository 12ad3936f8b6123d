# -----------------------------------------------------------------------------
# cost.py
# ECP5 cost estimates for multiplexers and storage
# -----------------------------------------------------------------------------

import math

WORD = 26
II = 8
FLIP_FLOP_LIMIT = 512

# N:1 multiplexer per bit: LUT4, PFUMX, L6MUX
MUX_PER_BIT = {
    1: (0, 0, 0),
    2: (1, 0, 0),
    3: (2, 1, 0),
    4: (2, 1, 0),
    5: (4, 2, 1),
    6: (4, 2, 1),
    7: (4, 2, 1),
    8: (4, 2, 1),
}

# A TRELLIS_DPR16X4 holds 16 x 4 bits in two LUT4 sites of each of two slices
# and takes a third slice for its write port.
DPR16X4_LUT_SITES = 6

# Flip-flops inside one unit after synthesis, used to share out the
# clock-enable copies
UNIT_FLIP_FLOPS = {"FADD": 121, "FMUL": 128, "RCP": 179, "SQRT": 183, "EOS": 351}


def select_bits(inputs):
    return max(0, math.ceil(math.log2(inputs))) if inputs > 1 else 0


def mux_cost(inputs, width=WORD):
    """LUT4, PFUMX and L6MUX cells of one registered-select multiplexer."""
    lut, pfumx, l6mux = MUX_PER_BIT[inputs]
    bits = select_bits(inputs)
    return {"lut4": lut * width + bits, "pfumx": pfumx * width, "l6mux": l6mux * width, "select_ff": bits}


def mux_weight(inputs):
    """Binding objective of one multiplexer: LUT cost first, then input count."""
    return MUX_PER_BIT[inputs][0] * 100 + inputs


def delay_ram_cells(width, depth):
    return math.ceil(width / 4) * math.ceil(depth / 16)

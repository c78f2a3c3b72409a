# ============================================================================
# lte.py
# LTE turbo encoder, QPP interleaver and AWGN channel
# ============================================================================

import math
import random

LLR_WIDTH = 8


# ----------------------------------------------------------------------------
# QPP interleaver
# ----------------------------------------------------------------------------

def qpp_interleaver(block_size, f1, f2):
    permutation = [(f1 * k + f2 * k * k) % block_size for k in range(block_size)]
    if sorted(permutation) != list(range(block_size)):
        raise ValueError(f"QPP f1={f1} f2={f2} is not a permutation of K={block_size}")
    return permutation


# ----------------------------------------------------------------------------
# Constituent encoder
# ----------------------------------------------------------------------------

def constituent_encode(bits):
    """Return the parity bits and the six tail bits x0 z0 x1 z1 x2 z2."""
    r1 = r2 = r3 = 0
    parity = []
    for u in bits:
        a = u ^ r2 ^ r3
        parity.append(a ^ r1 ^ r3)
        r1, r2, r3 = a, r1, r2

    # Termination
    tail = []
    for _ in range(3):
        u = r2 ^ r3
        a = u ^ r2 ^ r3
        tail += [u, a ^ r1 ^ r3]
        r1, r2, r3 = a, r1, r2
    assert (r1, r2, r3) == (0, 0, 0), "trellis not terminated"
    return parity, tail


def turbo_encode(info, interleaver):
    parity1, tail1 = constituent_encode(info)
    parity2, tail2 = constituent_encode([info[p] for p in interleaver])
    return {
        "systematic": list(info),
        "parity1":    parity1,
        "parity2":    parity2,
        "tail1":      tail1,
        "tail2":      tail2,
    }


# ----------------------------------------------------------------------------
# Channel and quantization
# ----------------------------------------------------------------------------

def bpsk_awgn_llrs(bits, es_n0_db, generator):
    """BPSK (bit 0 sent as +1) over AWGN, returned as LLRs 2y/sigma^2."""
    sigma = math.sqrt(0.5 / 10.0 ** (es_n0_db / 10.0))
    llrs = []
    for bit in bits:
        received = (1.0 - 2.0 * bit) + generator.gauss(0.0, sigma)
        llrs.append(2.0 * received / (sigma * sigma))
    return llrs


def quantize_llrs(llrs, steps_per_unit):
    limit = 1 << (LLR_WIDTH - 1)
    return [min(max(round(value * steps_per_unit), -limit), limit - 1) for value in llrs]


def random_bits(count, generator):
    return [generator.getrandbits(1) for _ in range(count)]


def new_generator(seed):
    return random.Random(seed)

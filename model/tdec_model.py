#!/usr/bin/env python3
# ============================================================================
# tdec_model.py
# Bit-exact reference model of the turbo decoder
# ============================================================================

import argparse
import signal
import sys
from dataclasses import dataclass
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.lte import qpp_interleaver
from model import vectors

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

DEFAULT_WIDTH     = 10
WINDOW_LENGTH     = 64
EXT_WIDTH         = 8
BEAT_BITS         = 32
STANDARD_EXT_MASK = 0x36
ERROR_BEAT        = (1, 1, 0)

PROLOGUE = 0
STEADY   = 1
EPILOGUE = 2


class MetricBoundError(AssertionError):
    pass


@dataclass(frozen=True)
class Widths:
    metric: int = DEFAULT_WIDTH

    @property
    def sysapr(self):
        return self.metric - 3

    @property
    def parity(self):
        return self.metric - 4

    @property
    def start_offset(self):
        return 3 * (1 << (self.metric - 5))

    @property
    def lambda_width(self):
        return self.metric + 3

    @property
    def span_limit(self):
        return 1 << (self.metric - 1)


@dataclass
class BlockConfig:
    block_size:   int
    f1:           int
    f2:           int
    iterations:   int
    window_count: int
    scale:        int
    ext_mask:     int = STANDARD_EXT_MASK
    allocation:   tuple = None

    def __post_init__(self):
        if self.allocation is None:
            self.allocation = STANDARD_ALLOCATION
        self.allocation = tuple(self.allocation)

    @property
    def step_pairs(self):
        return self.block_size // 2

    @property
    def llr_beats(self):
        return self.block_size // 2 + 2

    @property
    def output_beats(self):
        return -(-self.block_size // BEAT_BITS)

    def valid(self):
        k = self.block_size
        return (40 <= k <= 6144
                and k % 8 == 0
                and self.f1 % 2 == 1 and self.f1 < k
                and self.f2 % 2 == 0 and self.f2 < k
                and 1 <= self.iterations <= 8
                and self.window_count == -(-k // (2 * WINDOW_LENGTH)))


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def saturate(value, bits):
    return min(max(value, -(1 << (bits - 1))), (1 << (bits - 1)) - 1)


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value = wrap(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def check_span(values, widths, what):
    span = max(values) - min(values)
    if span >= widths.span_limit:
        raise MetricBoundError(
            f"{what}: span {span} >= {widths.span_limit} (W={widths.metric}), values {list(values)}")
    return span


# ----------------------------------------------------------------------------
# Trellis, state = 4 * r1 + 2 * r2 + r3
# ----------------------------------------------------------------------------

def feedback_bit(state, bit):
    return bit ^ ((state >> 1) & 1) ^ (state & 1)


def parity_bit(state, bit):
    return feedback_bit(state, bit) ^ ((state >> 2) & 1) ^ (state & 1)


def next_state(state, bit):
    return (feedback_bit(state, bit) << 2) | (state >> 1)


def tail_bit(state):
    return ((state >> 1) ^ state) & 1


def gamma_index(u0, z0, u1, z1):
    return (u0 << 3) | (z0 << 2) | (u1 << 1) | z1


def build_branches():
    """Radix-4 branches as (state, pair, gamma index, end state), pair = 2 * u0 + u1."""
    branches = []
    for state in range(8):
        for u0 in (0, 1):
            for u1 in (0, 1):
                z0 = parity_bit(state, u0)
                middle = next_state(state, u0)
                z1 = parity_bit(middle, u1)
                branches.append((state, 2 * u0 + u1, gamma_index(u0, z0, u1, z1), next_state(middle, u1)))
    return branches


BRANCHES     = build_branches()
SUCCESSORS   = [[(p, g, e) for s, p, g, e in BRANCHES if s == state] for state in range(8)]
PREDECESSORS = [[(s, p, g) for s, p, g, e in BRANCHES if e == state] for state in range(8)]


# ----------------------------------------------------------------------------
# Datapath units
# ----------------------------------------------------------------------------

def bmu_gammas(sysapr0, parity0, sysapr1, parity1):
    """Sixteen radix-4 branch metrics, index {u0, z0, u1, z1}."""
    gammas = []
    for index in range(16):
        gamma = 0
        gamma += 0 if index & 8 else sysapr0
        gamma += 0 if index & 4 else parity0
        gamma += 0 if index & 2 else sysapr1
        gamma += 0 if index & 1 else parity1
        gammas.append(gamma)
    return gammas


def initial_metrics(widths):
    return [0] + [-widths.start_offset] * 7


def tail_metrics(tail_llrs, widths):
    """Backward metrics at position K from x0 z0 x1 z1 x2 z2 of one encoder."""
    metrics = initial_metrics(widths)
    for t in (2, 1, 0):
        systematic = saturate(tail_llrs[2 * t], widths.sysapr)
        parity = saturate(tail_llrs[2 * t + 1], widths.parity)
        updated = []
        for state in range(8):
            u = tail_bit(state)
            z = ((state >> 2) ^ state) & 1
            updated.append(metrics[state >> 1] + (0 if u else systematic) + (0 if z else parity))
        metrics = updated
    return metrics


def forward_step(alpha, gammas, widths, statistics=None):
    """Exact-integer radix-4 forward ACS with the span checks."""
    result = []
    for state in range(8):
        candidates = [alpha[s] + gammas[g] for s, _, g in PREDECESSORS[state]]
        span = check_span(candidates, widths, f"forward candidates of state {state}")
        if statistics is not None:
            statistics.note("candidate_span", span)
        result.append(max(candidates))
    span = check_span(result, widths, "alpha spread")
    if statistics is not None:
        statistics.note("alpha_span", span)
    return result


def backward_step(beta, gammas, widths, statistics=None):
    """Exact-integer radix-4 backward ACS with the span checks."""
    result = []
    for state in range(8):
        candidates = [beta[e] + gammas[g] for _, g, e in SUCCESSORS[state]]
        span = check_span(candidates, widths, f"backward candidates of state {state}")
        if statistics is not None:
            statistics.note("candidate_span", span)
        result.append(max(candidates))
    span = check_span(result, widths, "beta spread")
    if statistics is not None:
        statistics.note("beta_span", span)
    return result


def wrapped_max(candidates, bits):
    """Maximum by pairwise wrapped comparisons, as the modulo ACS does."""
    for candidate in candidates:
        if all(to_signed(candidate - other, bits) >= 0 for other in candidates):
            return candidate
    raise MetricBoundError(f"no wrapped maximum among {candidates}")


def forward_step_wrapped(alpha, gammas, widths):
    """Forward ACS on W-bit wrapped metrics and gammas."""
    bits = widths.metric
    return [wrapped_max([wrap(alpha[s] + gammas[g], bits) for s, _, g in PREDECESSORS[state]], bits)
            for state in range(8)]


def backward_step_wrapped(beta, gammas, widths):
    """Backward ACS on W-bit wrapped metrics and gammas."""
    bits = widths.metric
    return [wrapped_max([wrap(beta[e] + gammas[g], bits) for _, g, e in SUCCESSORS[state]], bits)
            for state in range(8)]


def extrinsic_value(llr, sysapr, scale):
    return saturate(((llr - sysapr) * scale) >> 4, EXT_WIDTH)


def step_pair_llrs(alpha, gammas, beta, widths=None):
    """A posteriori L0, L1 of one step pair, beta = metrics after the pair."""
    best = [None] * 4
    for state in range(8):
        for pair, g, end in SUCCESSORS[state]:
            value = alpha[state] + gammas[g] + beta[end]
            if widths is not None:
                check_lambda_width(value - alpha[0] - beta[0], widths, "Lambda")
            if best[pair] is None or value > best[pair]:
                best[pair] = value
    llr0 = max(best[0], best[1]) - max(best[2], best[3])
    llr1 = max(best[0], best[2]) - max(best[1], best[3])
    if widths is not None:
        check_lambda_width(llr0, widths, "L0")
        check_lambda_width(llr1, widths, "L1")
    return llr0, llr1


def check_lambda_width(value, widths, what):
    if saturate(value, widths.lambda_width) != value:
        raise MetricBoundError(f"{what} = {value} exceeds {widths.lambda_width} bits")


def extrinsic_step(alpha, gammas, beta, sysapr0, sysapr1, scale, widths=None):
    """Exact extrinsic unit: returns L0, L1, ext0, ext1, hard0, hard1.

    With widths given, Lambda re-based to state 0 and L are held to W+3 bits.
    """
    llr0, llr1 = step_pair_llrs(alpha, gammas, beta, widths)
    return (llr0, llr1,
            extrinsic_value(llr0, sysapr0, scale), extrinsic_value(llr1, sysapr1, scale),
            int(llr0 < 0), int(llr1 < 0))


def extrinsic_step_wrapped(alpha, gammas, beta, sysapr0, sysapr1, scale, widths):
    """Extrinsic unit on W-bit wrapped metrics, re-based to state 0."""
    bits = widths.metric
    alpha_hat = [to_signed(alpha[s] - alpha[0], bits) for s in range(8)]
    beta_hat = [to_signed(beta[s] - beta[0], bits) for s in range(8)]
    gamma_signed = [to_signed(g, bits) for g in gammas]
    llr0, llr1 = step_pair_llrs(alpha_hat, gamma_signed, beta_hat, widths)
    return (llr0, llr1,
            extrinsic_value(llr0, sysapr0, scale), extrinsic_value(llr1, sysapr1, scale),
            int(llr0 < 0), int(llr1 < 0))


def pack_metrics(values, bits):
    """Vector of W-bit fields, element i at [bits*i +: bits], as on the RTL ports."""
    word = 0
    for index, value in enumerate(values):
        word |= wrap(value, bits) << (bits * index)
    return word


def tail_beat_metrics(tail_beat, widths):
    """Wrapped tail metrics of one 48-bit tail beat."""
    return [wrap(m, widths.metric) for m in tail_metrics(vectors.unpack_bytes(tail_beat, 6), widths)]


# ----------------------------------------------------------------------------
# Loop buffer and state register file
# ----------------------------------------------------------------------------

RF_ENTRIES    = 16
ENTRY_FIELDS  = ("fs", "bs", "bd", "ed", "td")
FIELD_OFFSET  = {"fs": 13, "bs": 17, "bd": 21, "ed": 25, "td": 29}
USED_FIELDS   = {PROLOGUE: ("fs",), STEADY: ("bs", "bd", "ed"), EPILOGUE: ("bs", "ed", "td")}
DESTINATIONS  = ("bd", "ed", "td")
OPCODE_BUNDLE = 0x2

# Bits [12:8] of each phase: BM, FWD, BWD, EXT, TAIL from bit 8 up
STANDARD_BITS = {PROLOGUE: 0x03, STEADY: 0x0F, EPILOGUE: 0x1D}
EXT_BIT       = 0x08


@dataclass(frozen=True)
class SlotEntries:
    fs: int = 0
    bs: int = 0
    bd: int = 0
    ed: int = 0
    td: int = 0

    def packed(self):
        """Bits [32:13] of the BUNDLE word, FS in the low nibble."""
        return sum(getattr(self, name) << (4 * n) for n, name in enumerate(ENTRY_FIELDS))

    @classmethod
    def unpacked(cls, value):
        return cls(**{name: (value >> (4 * n)) & 0xF for n, name in enumerate(ENTRY_FIELDS)})


#   slot              FS BS BD ED TD
STANDARD_ALLOCATION = (
    SlotEntries(0, 0, 0, 0, 0),
    SlotEntries(0, 4, 4, 6, 0),
    SlotEntries(0, 2, 0, 6, 2),
    SlotEntries(0, 0, 0, 0, 0),
    SlotEntries(0, 5, 5, 7, 0),
    SlotEntries(0, 3, 0, 7, 3),
)


def slot_phase(slot):
    return slot % 3


def entries_legal(slot, entries):
    used = USED_FIELDS[slot_phase(slot)]
    for name in ENTRY_FIELDS:
        value = getattr(entries, name)
        if not 0 <= value < RF_ENTRIES:
            return False
        if name not in used and value != 0:
            return False
        if name in used and name in DESTINATIONS and value == 0:
            return False
    return True


def allocation_legal(allocation):
    return len(allocation) == 6 and all(entries_legal(slot, entries) for slot, entries in enumerate(allocation))


def allocation_exact(allocation, ext_mask=STANDARD_EXT_MASK):
    """The conditions under which an allocation decodes as the standard program."""
    tails = (allocation[2].td, allocation[5].td)
    others = {allocation[slot].bd for slot in (1, 4)} | {allocation[slot].ed for slot in (1, 2, 4, 5)}
    return (ext_mask == STANDARD_EXT_MASK
            and allocation[0].fs == 0 and allocation[3].fs == 0
            and all(allocation[slot].bs == allocation[slot].bd for slot in (1, 4))
            and all(allocation[slot].bs == allocation[slot].td for slot in (2, 5))
            and tails[0] != tails[1] and not set(tails) & others)


def bundle_word(slot, entries=None, ext=None):
    """BUNDLE word of one slot, by default with the standard program's fields."""
    phase = slot_phase(slot) if 0 <= slot <= 5 else STEADY
    if entries is None:
        entries = STANDARD_ALLOCATION[slot if 0 <= slot <= 5 else STEADY]
    bits = STANDARD_BITS[phase]
    if ext is not None:
        bits = (bits & ~EXT_BIT) | (EXT_BIT if ext else 0)
    return (OPCODE_BUNDLE << 60) | (entries.packed() << 13) | (bits << 8) | (slot & 0x7)


def decode_bundle(word):
    """(slot, ext, entries) of a well-formed BUNDLE word, None for a malformed one."""
    if word >> 60 != OPCODE_BUNDLE:
        return None
    slot = word & 0x7
    bits = (word >> 8) & 0x1F
    if slot > 5 or (word >> 3) & 0x1F or (word >> 33) & ((1 << 27) - 1):
        return None
    phase = slot_phase(slot)
    if bits & ~EXT_BIT != STANDARD_BITS[phase] & ~EXT_BIT:
        return None
    if phase == PROLOGUE and bits & EXT_BIT:
        return None
    entries = SlotEntries.unpacked((word >> 13) & 0xFFFFF)
    if not entries_legal(slot, entries):
        return None
    return slot, int(bool(bits & EXT_BIT)), entries


class LoopBuffer:
    """Six slots as BUNDLE words leave them, standard program after rst_n."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.ext_mask = STANDARD_EXT_MASK
        self.allocation = list(STANDARD_ALLOCATION)

    def apply(self, word):
        decoded = decode_bundle(word)
        if decoded is None:
            return False
        slot, ext, entries = decoded
        self.ext_mask = (self.ext_mask & ~(1 << slot)) | (ext << slot)
        self.allocation[slot] = entries
        return True


class StateRegisterFile:
    """Entry 0 is the constant alpha_0; entries 1 to 15 are uniform after rst_n and kept between blocks."""

    def __init__(self, widths=Widths(), wrapped=False):
        self.widths = widths
        self.wrapped = wrapped
        self.reset()

    def form(self, values):
        if self.wrapped:
            return [wrap(value, self.widths.metric) for value in values]
        return list(values)

    def reset(self):
        self.entries = [self.form([0] * 8) for _ in range(RF_ENTRIES)]
        self.entries[0] = self.form(initial_metrics(self.widths))

    def copy(self):
        other = StateRegisterFile(self.widths, self.wrapped)
        other.entries = [list(entry) for entry in self.entries]
        return other

    def read(self, entry):
        return list(self.entries[entry])

    def write(self, entry, values, what="write"):
        if entry == 0:
            raise ValueError(f"{what}: write to the read-only entry 0")
        self.entries[entry] = self.form(values)


class BlockState:
    """Loop buffer and register file as they pass from block to block."""

    def __init__(self, widths=Widths(), wrapped=False):
        self.loop_buffer = LoopBuffer()
        self.rf = StateRegisterFile(widths, wrapped)

    def reset(self):
        self.loop_buffer.reset()
        self.rf.reset()

    def apply(self, words):
        return [self.loop_buffer.apply(word) for word in words]

    def configure(self, config):
        """The block's configuration with the slots as they stand."""
        return BlockConfig(**{**vars(config), "ext_mask": self.loop_buffer.ext_mask,
                              "allocation": tuple(self.loop_buffer.allocation)})


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

class Statistics:
    def __init__(self):
        self.maximum = {"alpha_span": 0, "beta_span": 0, "candidate_span": 0}

    def note(self, key, value):
        if value > self.maximum[key]:
            self.maximum[key] = value


class TurboDecoder:
    def __init__(self, config, widths=Widths(), trace_filter=None, wrapped=False, rf=None):
        self.config = config
        self.widths = widths
        self.wrapped = wrapped
        self.trace_filter = trace_filter
        self.trace_rows = []
        self.statistics = Statistics()
        self.interleaver = qpp_interleaver(config.block_size, config.f1, config.f2)
        self.rf = StateRegisterFile(widths, wrapped) if rf is None else rf
        for slot in (PROLOGUE, 3 + PROLOGUE):
            if (config.ext_mask >> slot) & 1:
                raise ValueError(f"EXT set in prologue slot {slot}")
        if not 0 <= config.scale <= 15:
            raise ValueError(f"scale {config.scale} outside 0..15")
        if not allocation_legal(config.allocation):
            raise ValueError(f"allocation breaks the BUNDLE rules: {config.allocation}")
        if self.rf.wrapped != wrapped or self.rf.widths != widths:
            raise ValueError("register file form differs from the decoder's")

    def decode(self, systematic, parity1, parity2, tail1, tail2):
        config = self.config
        widths = self.widths
        allocation = config.allocation
        rf = self.rf
        block_size = config.block_size
        step_pairs = config.step_pairs
        window_count = -(-step_pairs // WINDOW_LENGTH)
        if len(systematic) != block_size or len(parity1) != block_size or len(parity2) != block_size:
            raise ValueError("LLR arrays do not match the block size")

        # Load
        extrinsic = [0] * block_size
        hard = [0] * block_size
        tails = self.tail_vectors(tail1, tail2)
        boundary = [[None] * window_count, [None] * window_count]

        # Tail writes share one cycle, so T_1 stays where both name one entry
        rf.write(allocation[EPILOGUE].td, tails[0], "tail T_0")
        rf.write(allocation[3 + EPILOGUE].td, tails[1], "tail T_1")

        for half in range(2 * config.iterations):
            decoder = half % 2
            iteration = half // 2
            final = half == 2 * config.iterations - 1
            positions = list(range(block_size)) if decoder == 0 else self.interleaver
            steady = 3 * decoder + STEADY

            def window_slot(window):
                return 3 * decoder + (EPILOGUE if window == window_count - 1 else STEADY)

            # Branch inputs
            sysapr = [saturate(systematic[positions[k]] + extrinsic[positions[k]], widths.sysapr)
                      for k in range(block_size)]
            parity = [saturate(parity1[positions[k]] if decoder == 0 else parity2[k], widths.parity)
                      for k in range(block_size)]
            gammas = [self.metric_form(bmu_gammas(sysapr[2 * j], parity[2 * j], sysapr[2 * j + 1], parity[2 * j + 1]))
                      for j in range(step_pairs)]

            # Forward recursion
            alphas = [rf.read(allocation[3 * decoder + PROLOGUE].fs)]
            if not self.wrapped:
                check_span(alphas[0], widths, "forward start")
            for j in range(step_pairs - 1):
                alphas.append(self.forward(alphas[j], gammas[j]))

            # Window periods, each in the order R(p - 1), E(p - 2), P(p)
            ends = {}
            for period in range(window_count + 1):
                window = period - 1
                if 0 <= window < window_count:
                    slot = window_slot(window)
                    beta = rf.read(allocation[slot].bs)
                    ends[window] = self.backward_window(half, window, slot, beta, final, positions,
                                                        sysapr, parity, alphas, gammas, extrinsic, hard)
                if period >= 2:
                    self.end_of_window(period - 2, window_slot(period - 2), ends, boundary, decoder, final, half)
                if period < window_count - 1:
                    prefetch = [0] * 8 if iteration == 0 else boundary[decoder][period + 1]
                    rf.write(allocation[steady].bd, prefetch, f"P({period}), half {half}")
            self.end_of_window(window_count - 1, window_slot(window_count - 1), ends, boundary, decoder, final, half)

        self.extrinsic = extrinsic
        return hard

    def tail_vectors(self, tail1, tail2):
        tails = [tail_metrics(tail1, self.widths), tail_metrics(tail2, self.widths)]
        for metrics in tails:
            check_span(metrics, self.widths, "tail metrics")
        return tails

    def end_of_window(self, window, slot, ends, boundary, decoder, final, half):
        entry = self.config.allocation[slot].ed
        self.rf.write(entry, ends[window], f"E({window}), half {half}")
        if not final:
            boundary[decoder][window] = self.rf.read(entry)

    def backward_window(self, half, window, slot, beta, final, positions, sysapr, parity, alphas, gammas,
                        extrinsic, hard):
        first = window * WINDOW_LENGTH
        end = min(first + WINDOW_LENGTH, self.config.step_pairs)
        write_extrinsic = (self.config.ext_mask >> slot) & 1
        tracing = self.trace_filter is not None and self.trace_filter(half, window)
        if not self.wrapped:
            check_span(beta, self.widths, "backward start")
        for j in range(end - 1, first - 1, -1):
            llr0, llr1, ext0, ext1, hard0, hard1 = self.extrinsic_unit(
                alphas[j], gammas[j], beta, sysapr[2 * j], sysapr[2 * j + 1])
            if tracing:
                self.trace_rows.append(self.trace_row(
                    half, window, j, positions, sysapr, parity, alphas[j], gammas[j], beta,
                    llr0, llr1, ext0, ext1, hard0, hard1, write_extrinsic))
            if write_extrinsic:
                extrinsic[positions[2 * j]] = ext0
                extrinsic[positions[2 * j + 1]] = ext1
            if final:
                hard[positions[2 * j]] = hard0
                hard[positions[2 * j + 1]] = hard1
            beta = self.backward(beta, gammas[j])
        return beta

    # Exact integers by default, W-bit wrapped metrics as the hardware holds them otherwise
    def metric_form(self, values):
        if self.wrapped:
            return [wrap(value, self.widths.metric) for value in values]
        return list(values)

    def forward(self, alpha, gammas):
        if self.wrapped:
            return forward_step_wrapped(alpha, gammas, self.widths)
        return forward_step(alpha, gammas, self.widths, self.statistics)

    def backward(self, beta, gammas):
        if self.wrapped:
            return backward_step_wrapped(beta, gammas, self.widths)
        return backward_step(beta, gammas, self.widths, self.statistics)

    def extrinsic_unit(self, alpha, gammas, beta, sysapr0, sysapr1):
        if self.wrapped:
            return extrinsic_step_wrapped(alpha, gammas, beta, sysapr0, sysapr1, self.config.scale, self.widths)
        return extrinsic_step(alpha, gammas, beta, sysapr0, sysapr1, self.config.scale, self.widths)

    def trace_row(self, half, window, j, positions, sysapr, parity, alpha, gammas, beta,
                  llr0, llr1, ext0, ext1, hard0, hard1, write_extrinsic):
        bits = self.widths.metric
        return {
            "half":      half,
            "window":    window,
            "pair":      j,
            "positions": (positions[2 * j], positions[2 * j + 1]),
            "sysapr":    (sysapr[2 * j], sysapr[2 * j + 1]),
            "parity":    (parity[2 * j], parity[2 * j + 1]),
            "alpha":     list(alpha),
            "alpha_w":   [wrap(a, bits) for a in alpha],
            "gamma":     list(gammas),
            "beta":      list(beta),
            "beta_w":    [wrap(b, bits) for b in beta],
            "llr":       (llr0, llr1),
            "ext":       (ext0, ext1),
            "written":   write_extrinsic,
            "hard":      (hard0, hard1),
        }


# ----------------------------------------------------------------------------
# Block level
# ----------------------------------------------------------------------------

def output_beats(hard, block_size):
    """Hard-decision beats of a block as (tuser, tlast, tdata)."""
    words = vectors.bits_to_words(hard, block_size)
    return [(0, int(n == len(words) - 1), word) for n, word in enumerate(words)]


def pack_output_beat(beat):
    tuser, tlast, data = beat
    return (tuser << 33) | (tlast << 32) | data


def frame_block(config, beats, widths=Widths(), rf=None):
    """Consume one block from a beat list of (tlast, data); return (output beats, beats used).

    A dropped block leaves the register file as it was.
    """
    if not config.valid():
        for used, (tlast, _) in enumerate(beats, 1):
            if tlast:
                return [ERROR_BEAT], used
        raise ValueError("stream ends before llr_tlast")

    expected = config.llr_beats
    for used, (tlast, _) in enumerate(beats[:expected], 1):
        if tlast and used < expected:
            return [ERROR_BEAT], used
    if len(beats) < expected:
        raise ValueError("stream ends inside a block")
    if not beats[expected - 1][0]:
        for used, (tlast, _) in enumerate(beats[expected:], expected + 1):
            if tlast:
                return [ERROR_BEAT], used
        raise ValueError("stream ends before llr_tlast")

    llrs = vectors.split_llr_beats(beats[:expected], config.block_size)
    hard = TurboDecoder(config, widths, rf=rf).decode(*llrs)
    return output_beats(hard, config.block_size), expected


def config_from_case(values):
    return BlockConfig(
        block_size=values["block_size"],
        f1=values["f1"],
        f2=values["f2"],
        iterations=values["iterations"],
        window_count=values["window_count"],
        scale=values["scale"],
        ext_mask=values["ext_mask"],
        allocation=tuple(SlotEntries.unpacked(values[f"entries{slot}"]) for slot in range(6)),
    )


# ----------------------------------------------------------------------------
# Trace printout
# ----------------------------------------------------------------------------

def format_metrics(values, bits=None):
    if bits is None:
        return " ".join(f"{v:7d}" for v in values)
    digits = (bits + 3) // 4
    return " ".join(f"{v:0{digits}x}" for v in values)


def print_trace(rows, widths):
    bits = widths.metric
    print("alpha at position 2j, beta at position 2j+2, gamma index {u0, z0, u1, z1} from 0 to 15, "
          "_w wrapped to W bits, _hat re-based to state 0")
    for row in rows:
        p0, p1 = row["positions"]
        alpha_hat = [a - row["alpha"][0] for a in row["alpha"]]
        beta_hat = [b - row["beta"][0] for b in row["beta"]]
        print(f"half {row['half']} window {row['window']} pair {row['pair']} "
              f"positions {p0} {p1}")
        print(f"  A          {row['sysapr'][0]:5d} {row['sysapr'][1]:5d}   "
              f"P {row['parity'][0]:5d} {row['parity'][1]:5d}")
        print(f"  alpha      {format_metrics(row['alpha'])}")
        print(f"  alpha_w    {format_metrics(row['alpha_w'], bits)}")
        print(f"  alpha_hat  {format_metrics(alpha_hat)}")
        print(f"  gamma      {' '.join(f'{g:4d}' for g in row['gamma'])}")
        print(f"  beta       {format_metrics(row['beta'])}")
        print(f"  beta_w     {format_metrics(row['beta_w'], bits)}")
        print(f"  beta_hat   {format_metrics(beta_hat)}")
        print(f"  L          {row['llr'][0]:6d} {row['llr'][1]:6d}   "
              f"ext {row['ext'][0]:4d} {row['ext'][1]:4d}{'' if row['written'] else ' (not written)'}   "
              f"hard {row['hard'][0]} {row['hard'][1]}")


def main():
    parser = argparse.ArgumentParser(description="Turbo decoder reference model")
    parser.add_argument("--trace", metavar="NAME", required=True, help="block of tests/cases")
    parser.add_argument("--half", type=int, default=None, help="half-iteration (default all)")
    parser.add_argument("--window", type=int, default=None, help="window (default all)")
    parser.add_argument("--width", type=int, default=DEFAULT_WIDTH, help="state metric width W")
    parser.add_argument("--cases", default=str(vectors.CASES_DIRECTORY))
    arguments = parser.parse_args()
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)

    widths = Widths(arguments.width)
    values, beats, expected, _ = vectors.read_case(arguments.trace, arguments.cases)
    config = config_from_case(values)

    def selected(half, window):
        return ((arguments.half is None or half == arguments.half)
                and (arguments.window is None or window == arguments.window))

    decoder = TurboDecoder(config, widths, trace_filter=selected)
    if len(beats) != config.llr_beats or beats[-1][0] != 1:
        sys.exit(f"{arguments.trace}: {len(beats)} beats, expected {config.llr_beats} with llr_tlast last")
    hard = decoder.decode(*vectors.split_llr_beats(beats, config.block_size))

    print(f"{arguments.trace}: K={config.block_size} f1={config.f1} f2={config.f2} "
          f"iterations={config.iterations} scale={config.scale} ext_mask=0x{config.ext_mask:02x} "
          f"W={widths.metric} A={widths.sysapr} P={widths.parity} D={widths.start_offset}")
    llrs = vectors.split_llr_beats(beats, config.block_size)
    for decoder_index, tail in enumerate(llrs[3:]):
        metrics = tail_metrics(tail, widths)
        print(f"  tail metrics {decoder_index}    {format_metrics(metrics)}")
        print(f"  tail metrics {decoder_index} w  {format_metrics([wrap(m, widths.metric) for m in metrics], widths.metric)}")
    print_trace(decoder.trace_rows, widths)

    produced = [pack_output_beat(beat) for beat in output_beats(hard, config.block_size)]
    status = "matches" if produced == expected else "DIFFERS FROM"
    print(f"output {status} {arguments.trace}_hd.hex")
    return 0 if produced == expected else 1


if __name__ == "__main__":
    sys.exit(main())

# ============================================================================
# selftest.py
# Cross-checks of the reference model and the vectors
# ============================================================================

import argparse
import random
import sys
import time
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import gen_cases
from model.gen_cases import RESIDUAL_ERRORS
from model import lte
from model import vectors
from model.tdec_model import (
    BlockConfig, MetricBoundError, TurboDecoder, Widths, ERROR_BEAT, STANDARD_EXT_MASK, WINDOW_LENGTH,
    backward_step, backward_step_wrapped, bmu_gammas, config_from_case, forward_step,
    forward_step_wrapped, frame_block, output_beats, pack_output_beat, saturate, tail_metrics, wrap,
    extrinsic_step, extrinsic_step_wrapped, STANDARD_ALLOCATION, BlockState, SlotEntries, StateRegisterFile,
    allocation_exact, bundle_word, decode_bundle,
)

# ----------------------------------------------------------------------------
# Trellis from the generator polynomials
# ----------------------------------------------------------------------------

# Registers m1 m2 m3 numbered m1 + 2 m2 + 4 m3, the reverse of the model's
# numbering, so that a shared mistake in the state tables cannot cancel.
FEEDBACK_TAPS = (0, 1, 1)   # 13 octal without the D^0 term
PARITY_TAPS   = (1, 0, 1)   # 15 octal without the D^0 term


def register_bits(state):
    return [(state >> i) & 1 for i in range(3)]


def shift_in(state, bit):
    m = register_bits(state)
    return bit | (m[0] << 1) | (m[1] << 2)


def build_radix2_trellis():
    next_state = np.zeros((8, 2), dtype=np.int64)
    parity = np.zeros((8, 2), dtype=np.int64)
    for state in range(8):
        m = register_bits(state)
        feedback = sum(t * b for t, b in zip(FEEDBACK_TAPS, m)) % 2
        for u in (0, 1):
            w = u ^ feedback
            parity[state, u] = (w + sum(t * b for t, b in zip(PARITY_TAPS, m))) % 2
            next_state[state, u] = shift_in(state, w)
    predecessors = [[(s, u) for s in range(8) for u in (0, 1) if next_state[s, u] == t] for t in range(8)]
    return next_state, parity, np.array(predecessors, dtype=np.int64)


NEXT, PARITY, PRED = build_radix2_trellis()
PRED_STATE = PRED[:, :, 0]
PRED_INPUT = PRED[:, :, 1]


def tail_step_table():
    """Per state: input that clears the feedback, its parity and the next state."""
    table = []
    for state in range(8):
        m = register_bits(state)
        feedback = sum(t * b for t, b in zip(FEEDBACK_TAPS, m)) % 2
        table.append((feedback, int(PARITY[state, feedback]), int(NEXT[state, feedback])))
    return table


TAIL = tail_step_table()


# ----------------------------------------------------------------------------
# Radix-2 fixed-point decoder, an independent rendering of the algorithm
# ----------------------------------------------------------------------------

def radix2_gammas(sysapr, parity):
    """gamma[k, s, u] for every position."""
    u = np.array([0, 1])
    systematic_term = np.where(u[None, None, :] == 0, sysapr[:, None, None], 0)
    parity_term = np.where(PARITY[None, :, :] == 0, parity[:, None, None], 0)
    return systematic_term + parity_term


def radix2_tail(tail_llrs, widths):
    metrics = np.full(8, -widths.start_offset, dtype=np.int64)
    metrics[0] = 0
    for t in (2, 1, 0):
        systematic = saturate(tail_llrs[2 * t], widths.sysapr)
        parity = saturate(tail_llrs[2 * t + 1], widths.parity)
        updated = np.zeros(8, dtype=np.int64)
        for state, (u, z, following) in enumerate(TAIL):
            updated[state] = metrics[following] + (0 if u else systematic) + (0 if z else parity)
        metrics = updated
    return metrics


# Register-file accesses as keys (half, period, rank) of one sorted timeline,
# against the model's nested loops. A variant moves one kind of access to show
# which cases tell the orders apart.
ORDER_VARIANTS = ("specified", "forward start after P(0)", "E before R", "E(nw-1) after the next forward start",
                  "T_0 kept on a shared entry")


def access_timeline(half_count, window_count, variant="specified"):
    """(half, kind, index) of every access in order."""
    shared_tail = variant == "T_0 kept on a shared entry"
    events = [((-1, 0, int(shared_tail)), -1, "tail", 0), ((-1, 0, int(not shared_tail)), -1, "tail", 1)]
    for half in range(half_count):
        forward_key = (half, 0, 4) if variant == "forward start after P(0)" else (half, -1, 0)
        events.append((forward_key, half, "forward", None))
        for window in range(window_count):
            events.append(((half, window + 1, 1), half, "start", window))
            end_key = (half, window + 2, 0 if variant == "E before R" else 2)
            if window == window_count - 1 and variant == "E(nw-1) after the next forward start":
                end_key = (half + 1, -1, 1)
            events.append((end_key, half, "end", window))
            if window < window_count - 1:
                events.append(((half, window, 3), half, "prefetch", window))
    return [(half, kind, index) for _, half, kind, index in sorted(events, key=lambda event: event[0])]


def radix2_decode(config, systematic, parity1, parity2, tail1, tail2, widths=Widths(), rf=None, variant="specified"):
    block_size = config.block_size
    window_positions = 2 * WINDOW_LENGTH
    window_count = -(-block_size // window_positions)
    interleaver = np.array(lte.qpp_interleaver(block_size, config.f1, config.f2))
    systematic = np.array(systematic, dtype=np.int64)
    parity1 = np.array(parity1, dtype=np.int64)
    parity2 = np.array(parity2, dtype=np.int64)
    tails = [radix2_tail(tail1, widths), radix2_tail(tail2, widths)]
    extrinsic = np.zeros(block_size, dtype=np.int64)
    hard = np.zeros(block_size, dtype=np.int64)
    boundary = [[None] * window_count, [None] * window_count]
    ends = {}
    sysapr_limit = 1 << (widths.sysapr - 1)
    parity_limit = 1 << (widths.parity - 1)
    fields = config.allocation

    # A register file given in the model's state numbering is turned into this one's
    reversed_states = [((state & 1) << 2) | (state & 2) | (state >> 2) for state in range(8)]
    if rf is None:
        entries = [np.zeros(8, dtype=np.int64) for _ in range(16)]
    else:
        entries = [np.array(entry, dtype=np.int64)[reversed_states] for entry in rf]
    entries[0] = np.full(8, -widths.start_offset, dtype=np.int64)
    entries[0][0] = 0

    def write(entry, values):
        assert entry != 0, "write to entry 0"
        entries[entry] = np.array(values, dtype=np.int64)

    def slot_of(decoder, window):
        return 3 * decoder + (2 if window == window_count - 1 else 1)

    halves = {}
    for half, kind, index in access_timeline(2 * config.iterations, window_count, variant):
        if kind == "tail":
            write(fields[2 + 3 * index].td, tails[index])
            continue
        decoder = half % 2
        final = half == 2 * config.iterations - 1
        if kind == "forward":
            positions = np.arange(block_size) if decoder == 0 else interleaver
            sysapr = np.clip(systematic[positions] + extrinsic[positions], -sysapr_limit, sysapr_limit - 1)
            parity = np.clip(parity1[positions] if decoder == 0 else parity2, -parity_limit, parity_limit - 1)
            gamma = radix2_gammas(sysapr, parity)
            alpha = np.zeros((block_size, 8), dtype=np.int64)
            alpha[0] = entries[fields[3 * decoder].fs]
            for k in range(block_size - 1):
                alpha[k + 1] = np.max(alpha[k][PRED_STATE] + gamma[k][PRED_STATE, PRED_INPUT], axis=1)
            halves[half] = (positions, sysapr, gamma, alpha)
        elif kind == "prefetch":
            vector = np.zeros(8, dtype=np.int64) if half < 2 else boundary[decoder][index + 1]
            write(fields[3 * decoder + 1].bd, vector)
        elif kind == "end":
            slot = slot_of(decoder, index)
            write(fields[slot].ed, ends[half, index])
            if not final:
                boundary[decoder][index] = entries[fields[slot].ed].copy()
        else:
            positions, sysapr, gamma, alpha = halves[half]
            slot = slot_of(decoder, index)
            first = index * window_positions
            end = min(first + window_positions, block_size)
            beta = entries[fields[slot].bs].copy()
            llr = np.zeros(block_size, dtype=np.int64)
            for k in range(end - 1, first - 1, -1):
                candidates = alpha[k][:, None] + gamma[k] + beta[NEXT]
                llr[k] = candidates[:, 0].max() - candidates[:, 1].max()
                beta = np.max(gamma[k] + beta[NEXT], axis=1)
            ends[half, index] = beta
            span = slice(first, end)
            if (config.ext_mask >> slot) & 1:
                values = ((llr[span] - sysapr[span]) * config.scale) >> 4
                extrinsic[positions[span]] = np.clip(values, -128, 127)
            if final:
                hard[positions[span]] = (llr[span] < 0).astype(np.int64)

    return [int(bit) for bit in hard], [int(value) for value in extrinsic]


# ----------------------------------------------------------------------------
# Floating-point max-log-MAP, whole block, no windows or saturation
# ----------------------------------------------------------------------------

def float_constituent(systematic_apriori, parity, tail_llrs):
    block_size = len(parity)
    gamma = radix2_gammas(systematic_apriori, parity)

    alpha = np.full((block_size, 8), -np.inf)
    alpha[0, 0] = 0.0
    for k in range(block_size - 1):
        alpha[k + 1] = np.max(alpha[k][PRED_STATE] + gamma[k][PRED_STATE, PRED_INPUT], axis=1)

    beta = np.full(8, -np.inf)
    beta[0] = 0.0
    for t in (2, 1, 0):
        updated = np.zeros(8)
        for state, (u, z, following) in enumerate(TAIL):
            updated[state] = beta[following] + (0 if u else tail_llrs[2 * t]) + (0 if z else tail_llrs[2 * t + 1])
        beta = updated

    llr = np.zeros(block_size)
    for k in range(block_size - 1, -1, -1):
        candidates = alpha[k][:, None] + gamma[k] + beta[NEXT]
        llr[k] = candidates[:, 0].max() - candidates[:, 1].max()
        beta = np.max(gamma[k] + beta[NEXT], axis=1)
    return llr


def float_decode(config, systematic, parity1, parity2, tail1, tail2):
    interleaver = np.array(lte.qpp_interleaver(config.block_size, config.f1, config.f2))
    systematic = np.array(systematic, dtype=float)
    apriori = np.zeros(config.block_size)
    factor = config.scale / 16.0
    first_llr = None
    for half in range(2 * config.iterations):
        if half % 2 == 0:
            llr = float_constituent(systematic + apriori, np.array(parity1, float), tail1)
            if first_llr is None:
                first_llr = llr.copy()
            apriori = factor * (llr - systematic - apriori)
        else:
            inputs = systematic[interleaver] + apriori[interleaver]
            llr_interleaved = float_constituent(inputs, np.array(parity2, float), tail2)
            llr = np.zeros(config.block_size)
            llr[interleaver] = llr_interleaved
            apriori = factor * (llr - systematic - apriori)
    return [int(value < 0) for value in llr], first_llr


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = []
        self.count = 0

    def check(self, condition, message):
        self.count += 1
        if condition:
            print(f"  pass  {message}")
        else:
            print(f"  FAIL  {message}")
            self.failures.append(message)

    def guard(self, label, function, *arguments):
        try:
            function(*arguments)
        except Exception as error:
            self.count += 1
            print(f"  FAIL  {label}: {type(error).__name__}: {error}")
            self.failures.append(f"{label}: {error}")


def expect_raise(function, error_type):
    try:
        function()
    except error_type:
        return True
    return False


def check_units(report):
    print("unit checks")
    widths = Widths()
    generator = random.Random(7)

    # BMU against the radix-2 tables
    agree = True
    for _ in range(200):
        a0, a1 = (generator.randint(-64, 63) for _ in range(2))
        p0, p1 = (generator.randint(-32, 31) for _ in range(2))
        gammas = bmu_gammas(a0, p0, a1, p1)
        for index in range(16):
            u0, z0, u1, z1 = (index >> 3) & 1, (index >> 2) & 1, (index >> 1) & 1, index & 1
            agree &= gammas[index] == (0 if u0 else a0) + (0 if z0 else p0) + (0 if u1 else a1) + (0 if z1 else p1)
    report.check(agree, "BMU sixteen gammas")

    # Wrapped ACS equals the exact ACS modulo 2^W
    agree = True
    for _ in range(500):
        base = generator.randint(-100000, 100000)
        metrics = [base + generator.randint(-200, 200) for _ in range(8)]
        gammas = bmu_gammas(*(generator.randint(-64, 63), generator.randint(-32, 31),
                              generator.randint(-64, 63), generator.randint(-32, 31)))
        wrapped_metrics = [wrap(m, widths.metric) for m in metrics]
        wrapped_gammas = [wrap(g, widths.metric) for g in gammas]
        exact_forward = forward_step(metrics, gammas, widths)
        exact_backward = backward_step(metrics, gammas, widths)
        agree &= [wrap(m, widths.metric) for m in exact_forward] == forward_step_wrapped(wrapped_metrics, wrapped_gammas, widths)
        agree &= [wrap(m, widths.metric) for m in exact_backward] == backward_step_wrapped(wrapped_metrics, wrapped_gammas, widths)
        beta = [base // 3 + generator.randint(-200, 200) for _ in range(8)]
        exact = extrinsic_step(metrics, gammas, beta, 5, -7, 11)
        hardware = extrinsic_step_wrapped(wrapped_metrics, wrapped_gammas, [wrap(b, widths.metric) for b in beta],
                                          5, -7, 11, widths)
        agree &= exact == hardware
    report.check(agree, "wrapped ACS and extrinsic equal the exact units")

    # Span limits fire
    spread = [0, 0, 0, 0, 0, 0, 0, -widths.span_limit]
    report.check(expect_raise(lambda: forward_step(spread, [0] * 16, widths), MetricBoundError),
                 "alpha spread of 2^(W-1) is rejected")
    # A metric spread of 2^(W-1) less half the radix-4 branch range passes the
    # spread check, while some candidate sets then span the whole limit.
    low_sysapr = -(1 << (widths.sysapr - 1))
    low_parity = -(1 << (widths.parity - 1))
    gammas = bmu_gammas(low_sysapr, low_parity, low_sysapr, low_parity)
    offset = widths.span_limit + low_sysapr + low_parity
    caught = 0
    for pattern in range(256):
        metrics = [-offset * ((pattern >> s) & 1) for s in range(8)]
        caught += expect_raise(lambda: backward_step(metrics, gammas, widths), MetricBoundError)
    report.check(caught > 0, f"candidate span of 2^(W-1) or more is rejected ({caught} of 256 patterns)")

    # Tail metrics peak at the state the encoder terminates from
    found = []
    for pattern in range(8):
        bits = [(pattern >> i) & 1 for i in range(3)]
        register = 0
        for u in bits:
            register = (((u ^ (register >> 1) ^ register) & 1) << 2) | (register >> 1)
        strong = [40 if bit == 0 else -40 for bit in lte.constituent_encode(bits)[1]]
        metrics = tail_metrics(strong, widths)
        if metrics.count(max(metrics)) == 1:
            found.append(metrics.index(max(metrics)) if metrics.index(max(metrics)) == register else None)
    report.check(sorted(s for s in found if s is not None) == list(range(8)),
                 "tail metrics peak at the end state of the encoder, every state")
    report.check(tail_metrics([0] * 6, widths) == [0] * 8, "tail metrics of zero LLRs are uniform")

    # QPP rejects a non-permutation
    report.check(expect_raise(lambda: lte.qpp_interleaver(40, 2, 10), ValueError), "QPP f1 = 2 is rejected")

    # Framing
    config = BlockConfig(40, 3, 10, 1, 1, 11)
    good = [(0, 0)] * 21 + [(1, 0)]
    early = [(0, 0)] * 5 + [(1, 0)] + good
    late = [(0, 0)] * 22 + [(0, 0), (1, 0)] + good
    outputs, used = frame_block(config, early)
    report.check((outputs, used) == ([ERROR_BEAT], 6), "early llr_tlast ends the block with an error beat")
    outputs, used = frame_block(config, late)
    report.check((outputs, used) == ([ERROR_BEAT], 24), "missing llr_tlast discards through the next one")
    invalid = BlockConfig(44, 3, 10, 1, 1, 11)
    outputs, used = frame_block(invalid, good)
    report.check((outputs, used) == ([ERROR_BEAT], 22), "invalid configuration gives an error beat")
    outputs, used = frame_block(config, good)
    report.check(len(outputs) == 2 and outputs[-1][:2] == (0, 1) and used == 22, "valid block gives two beats")


def check_case(report, name, directory, expected_files, widths, widths_to_try, start_rf=None):
    print(f"block {name}")
    values, beats, expected, info = vectors.read_case(name, directory)
    config = config_from_case(values)
    standard_block = name in {block[0] for block in gen_cases.BLOCKS}
    if start_rf is None:
        start_rf = StateRegisterFile(widths)
    block_size = config.block_size

    # Configuration and framing
    failures = len(report.failures)
    report.check(config.valid(), f"{name}: configuration valid (K={block_size})")
    report.check(values["llr_beats"] == block_size // 2 + 2 == len(beats),
                 f"{name}: {len(beats)} LLR beats, K/2+2 = {block_size // 2 + 2}")
    report.check([tlast for tlast, _ in beats] == [0] * (len(beats) - 1) + [1], f"{name}: llr_tlast on the last beat only")
    report.check(values["output_beats"] == -(-block_size // 32) == len(expected),
                 f"{name}: {len(expected)} output beats")
    report.check(len(info) == values["output_beats"], f"{name}: {len(info)} information words")
    report.check(not expect_raise(lambda: lte.qpp_interleaver(block_size, config.f1, config.f2), ValueError),
                 f"{name}: QPP f1={config.f1} f2={config.f2} is a permutation of K={block_size}")
    if len(report.failures) > failures:
        return

    # Model against the expected beats
    outputs, used = frame_block(config, beats, widths, start_rf.copy())
    produced = [pack_output_beat(beat) for beat in outputs]
    report.check(produced == expected and used == len(beats), f"{name}: model output equals {name}_hd.hex")
    last_mask = (1 << (block_size - 32 * (len(expected) - 1))) - 1
    report.check(all(word >> 32 == 0 for word in expected[:-1]) and expected[-1] >> 32 == 1
                 and (expected[-1] & 0xFFFFFFFF) & ~last_mask == 0, f"{name}: tlast, tuser and padding bits")
    output_words = [word & 0xFFFFFFFF for word in expected]
    if standard_block and config.ext_mask == STANDARD_EXT_MASK and name not in RESIDUAL_ERRORS:
        report.check(output_words == info, f"{name}: decoded output equals the information bits")
    else:
        differing = sum(bin(a ^ b).count("1") for a, b in zip(output_words, info))
        print(f"  info  {name}: EXT mask 0x{config.ext_mask:02x}, {config.iterations} iterations, "
              f"{differing} bits differ from the information")

    # Independent radix-2 decoder and the wrapped-metric decoder
    llrs = vectors.split_llr_beats(beats, block_size)
    model = TurboDecoder(config, widths, rf=start_rf.copy())
    hard = model.decode(*llrs)
    radix2_hard, radix2_extrinsic = radix2_decode(config, *llrs, widths=widths, rf=start_rf.entries)
    report.check(radix2_hard == hard and radix2_extrinsic == model.extrinsic,
                 f"{name}: radix-2 decoder gives the same hard decisions and extrinsic values")
    wrapped_rf = StateRegisterFile(widths, wrapped=True)
    wrapped_rf.entries = [wrapped_rf.form(entry) for entry in start_rf.entries]
    wrapped = TurboDecoder(config, widths, wrapped=True, rf=wrapped_rf)
    wrapped_hard = wrapped.decode(*llrs)
    report.check(wrapped_hard == hard and wrapped.extrinsic == model.extrinsic,
                 f"{name}: W-bit wrapped metrics give the same result")

    # Floating-point max-log-MAP, for information only because the seeds were picked near the fixed-point waterfall
    if standard_block and config.ext_mask == STANDARD_EXT_MASK:
        float_hard, _ = float_decode(config, *llrs)
        print(f"  info  {name}: floating-point max-log-MAP leaves {count_errors(float_hard, info)} errors")

    # Bound assertions at the other accepted widths
    for width in widths_to_try:
        try:
            TurboDecoder(config, Widths(width)).decode(*llrs)
            report.check(True, f"{name}: metric bounds hold at W={width}")
        except MetricBoundError as error:
            report.check(False, f"{name}: metric bounds at W={width}: {error}")

    # Files as the generator writes them
    for file_name in (f"{name}_cfg.hex", f"{name}_llr.hex", f"{name}_hd.hex", f"{name}_info.hex",
                      f"{name}_words.hex"):
        if file_name in expected_files:
            actual = (Path(directory) / file_name).read_text()
            report.check(actual == expected_files[file_name], f"{file_name} equals the generator output")


def count_errors(hard, info_words):
    return sum(bit != (info_words[k // 32] >> (k % 32)) & 1 for k, bit in enumerate(hard))


def first_half_llrs(config, llrs):
    decoder = TurboDecoder(BlockConfig(**{**vars(config), "iterations": 1}), trace_filter=lambda h, w: h == 0)
    decoder.decode(*llrs)
    fixed = np.zeros(config.block_size)
    for row in decoder.trace_rows:
        fixed[row["positions"][0]] = row["llr"][0]
        fixed[row["positions"][1]] = row["llr"][1]
    return fixed


def check_float(report):
    """Model against floating-point max-log-MAP on fresh blocks at -1 dB Es/N0."""
    print("floating-point comparison")
    geometries = sorted({block[1:6] for block in gen_cases.BLOCKS})
    for index, (block_size, f1, f2, iterations, scale) in enumerate(geometries):
        for seed in (1000 + 2 * index, 1001 + 2 * index):
            generator = lte.new_generator(seed)
            info = lte.random_bits(block_size, generator)
            code = lte.turbo_encode(info, lte.qpp_interleaver(block_size, f1, f2))
            llrs = [lte.quantize_llrs(lte.bpsk_awgn_llrs(code[stream], -1.0, generator), gen_cases.STEPS_PER_UNIT)
                    for stream in ("systematic", "parity1", "parity2", "tail1", "tail2")]
            config = BlockConfig(block_size, f1, f2, iterations, -(-block_size // 128), scale)
            hard = TurboDecoder(config).decode(*llrs)
            float_hard, float_llr = float_decode(config, *llrs)
            label = f"K={block_size} I={iterations} seed {seed}"
            report.check(hard == info and float_hard == info, f"{label}: model and floating point decode free of errors")
            fixed = first_half_llrs(config, llrs)
            reliable = np.abs(float_llr) >= 8
            agreement = np.mean(np.sign(fixed[reliable]) == np.sign(float_llr[reliable]))
            report.check(agreement >= 0.98, f"{label}: first half-iteration signs agree with floating point "
                                            f"({100 * agreement:.2f}% of |L| >= 8)")


def check_orders(report, directory, start_states, widths):
    """Each wrong access order changes the decisions of some register-file case."""
    print("access orders")
    caught = {variant: [] for variant in ORDER_VARIANTS[1:]}
    for name, start_rf in start_states.items():
        values, beats, expected, _ = vectors.read_case(name, directory)
        config = config_from_case(values)
        llrs = vectors.split_llr_beats(beats, config.block_size)
        right = [pack_output_beat(beat) for beat in output_beats(
            radix2_decode(config, *llrs, widths=widths, rf=start_rf.entries)[0], config.block_size)]
        for variant in caught:
            hard, _ = radix2_decode(config, *llrs, widths=widths, rf=start_rf.entries, variant=variant)
            if [pack_output_beat(beat) for beat in output_beats(hard, config.block_size)] != right:
                caught[variant].append(name)
    for variant, names in caught.items():
        report.check(len(names) > 0, f"{variant}: told apart by {', '.join(names) or 'no case'}")


def bundle_verdict(word):
    """Well-formedness of a BUNDLE word by the phase table, written apart from the model."""
    table = {0: "U0000", 1: "0UUU0", 2: "0U0UU"}
    standard = {0: 0x03, 1: 0x0F, 2: 0x1D}
    slot = word & 7
    if word >> 60 != 2 or slot > 5 or word & 0xF8 or word >> 33 & ((1 << 27) - 1):
        return False
    phase = slot % 3
    enables = word >> 8 & 0x1F
    if enables | 0x08 != standard[phase] | 0x08 or (phase == 0 and enables & 0x08):
        return False
    for position, use in enumerate(table[phase]):
        field = word >> (13 + 4 * position) & 0xF
        if use == "0" and field:
            return False
        if use == "U" and position >= 2 and field == 0:
            return False
    return True


def check_bundles(report):
    print("BUNDLE words")
    generator = random.Random(11)
    words = [bundle_word(slot) for slot in range(6)]
    for slot in range(8):
        for position in range(5):
            for value in range(16):
                word = bundle_word(slot % 6) & ~(0xF << (13 + 4 * position)) | value << (13 + 4 * position)
                words.append(word & ~7 | slot)
    for _ in range(20000):
        slot = generator.randrange(8)
        word = bundle_word(slot % 6) & ~(0xFFFFF << 13) | generator.getrandbits(20) << 13
        if generator.random() < 0.1:
            word ^= 1 << generator.randrange(60)
        words.append(word & ~7 | slot)
    disagree = [word for word in words if (decode_bundle(word) is not None) != bundle_verdict(word)]
    legal = sum(bundle_verdict(word) for word in words)
    report.check(not disagree, f"{len(words)} BUNDLE words, {legal} well-formed, model agrees with the phase table"
                               + (f", first disagreement {disagree[0]:016x}" if disagree else ""))
    report.check(all(decode_bundle(bundle_word(slot)) == (slot, slot % 3 != 0, STANDARD_ALLOCATION[slot])
                     for slot in range(6)), "standard program words decode to the standard slots")
    report.check(allocation_exact(STANDARD_ALLOCATION) and not allocation_exact(STANDARD_ALLOCATION, 0x34),
                 "standard program is exact with every EXT set, and not with one cleared")

    # Loop buffer keeps a slot through a malformed word
    state = BlockState()
    taken = state.apply([bundle_word(1, SlotEntries(0, 9, 9, 6, 0)), bundle_word(1, SlotEntries(0, 4, 0, 6, 0))])
    report.check(taken == [True, False] and state.loop_buffer.allocation[1] == SlotEntries(0, 9, 9, 6, 0),
                 "malformed word leaves the slot as the previous word set it")

    # Register file
    rf = StateRegisterFile()
    report.check(rf.read(0) == [0] + [-Widths().start_offset] * 7 and all(rf.read(n) == [0] * 8 for n in range(1, 16)),
                 "register file after reset: alpha_0 in entry 0, uniform elsewhere")
    report.check(expect_raise(lambda: rf.write(0, [0] * 8), ValueError), "a write to entry 0 is rejected")


def main():
    parser = argparse.ArgumentParser(description="Self-test of the reference model and vectors")
    parser.add_argument("--cases", default=str(vectors.CASES_DIRECTORY))
    parser.add_argument("--widths", default="9,10,11", help="metric widths to check the bounds at")
    arguments = parser.parse_args()
    start = time.time()
    report = Report()
    directory = Path(arguments.cases)
    widths_to_try = [int(w) for w in arguments.widths.split(",") if w]

    report.guard("unit checks", check_units, report)
    report.guard("BUNDLE words", check_bundles, report)
    report.guard("floating-point comparison", check_float, report)

    names = []
    expected_files = {}
    width = Widths().metric
    try:
        width = vectors.read_metric_width(directory)
        generator_checks = []
        cases = gen_cases.build_all(width, generator_checks)
        start_states = {case["name"]: case["start_rf"] for case in cases if "start_rf" in case}
        expected_files = gen_cases.all_files(cases)
        names = vectors.read_block_list(directory)
        report.check((directory / "blocks.txt").read_text() == expected_files["blocks.txt"],
                     "blocks.txt equals the generator output")
        report.check(names == [block[0] for block in gen_cases.BLOCKS] + [case[0] for case in gen_cases.RF_CASES],
                     f"blocks.txt lists {len(names)} blocks")
        print("register-file sequence")
        for passed, message in generator_checks:
            report.check(passed, message)
    except Exception as error:
        report.check(False, f"blocks.txt: {error}")
    for name in names:
        report.guard(f"block {name}", check_case, report, name, directory, expected_files, Widths(width),
                     [w for w in widths_to_try if w != width], start_states.get(name))
    report.guard("access orders", check_orders, report, directory, start_states, Widths(width))

    print(f"{report.count} checks, {len(report.failures)} failed, {time.time() - start:.1f} s")
    if report.failures or not names:
        print("SELFTEST FAIL")
        return 1
    print("SELFTEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

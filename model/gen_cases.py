#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Writes the decoder test vectors of tests/cases
# ============================================================================

import argparse
import sys
import time
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import lte
from model import vectors
from model.tdec_model import (
    DEFAULT_WIDTH, STANDARD_ALLOCATION, BlockConfig, BlockState, MetricBoundError, SlotEntries, TurboDecoder,
    Widths, allocation_exact, allocation_legal, bundle_word, output_beats, pack_output_beat, tail_metrics,
    to_signed, wrap,
)

# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------

# Es/N0 of -4.2 dB is 0.57 dB Eb/N0 at rate 1/3, close to the waterfall of
# the long blocks. The seeds were picked at W = 10 so that each block decodes
# free of errors only in its last one or two iterations, because a correctly
# decoded block that converged early hides most arithmetic faults. The LLR
# scale suits W = 10, whose sys+a-priori sum saturates at 64 and whose parity
# saturates at 32.
ES_N0_DB       = -4.2
STEPS_PER_UNIT = 8

# Two-iteration blocks at a lower Es/N0 with a coarser quantization keep many
# residual errors and saturate the sys+a-priori sums and the parity values
# often (k6144_sat also a third of its 8-bit systematic LLRs). Their seeds were picked so that
# a change of two in one tail metric still moves some hard decisions.
#   name          Es/N0  steps per unit
CHANNELS = {
    "k6144_sat":  (-5.0, 32),
    "k6144_i2":   (-5.0, 16),
}

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------

#   name          K     f1   f2   iter scale seed ext_mask
BLOCKS = [
    ("wl_a",      6144, 263, 480, 6,   11,   106, 0x36),
    ("wl_b",      6144, 263, 480, 6,   11,   107, 0x36),
    ("k40_i1",    40,   3,   10,  1,   11,   201, 0x36),
    ("k40_i8",    40,   3,   10,  8,   15,   218, 0x36),
    ("k1008_i8",  1008, 55,  84,  8,   12,   310, 0x36),
    ("k512_i4",   512,  31,  64,  4,   11,   405, 0x36),
    ("k512_ext0", 512,  31,  64,  4,   11,   405, 0x34),
    ("k1008_i2",  1008, 55,  84,  2,   12,   310, 0x36),
    ("k6144_sat", 6144, 263, 480, 2,   11,   11,  0x36),
    ("k6144_i2",  6144, 263, 480, 2,   11,   4,   0x36),
    ("k40_tails", 40,   3,   10,  1,   11,   2214, 0x36),
]

# k40_tails was picked so that many single stuck bits of the tail metrics, as
# the register file takes them, move the decisions
TAIL_FAULT_FLOOR = 40

# Blocks whose output may legitimately differ from the information bits
EXT_SUPPRESSED = {"k512_ext0"}

# Too few iterations to converge, so residual errors expose arithmetic faults
RESIDUAL_ERRORS = {"k1008_i2", "k6144_sat", "k6144_i2", "k40_tails"}


# ----------------------------------------------------------------------------
# Register-file allocations
# ----------------------------------------------------------------------------

def allocation(*slots):
    return tuple(SlotEntries(*fields) for fields in slots)


#                          FS  BS  BD  ED  TD
# Exact, with entries moved, BD shared by both decoders and BD = ED in slot 4
PERMUTED = allocation((0,  0,  0,  0,  0),
                      (0, 15, 15,  9,  0),
                      (0,  1,  0, 12,  1),
                      (0,  0,  0,  0,  0),
                      (0, 15, 15, 15,  0),
                      (0,  8,  0,  9,  8))

# Steady windows of decoder 0 start from entry 12, which only rf_permuted
# writes, and those of decoder 1 from the constant entry 0
UNWRITTEN = allocation((0,  0,  0,  0,  0),
                       (0, 12,  4,  6,  0),
                       (0,  2,  0,  6,  2),
                       (0,  0,  0,  0,  0),
                       (0,  0,  5,  7,  0),
                       (0,  3,  0,  7,  3))

# Both tails on entry 3, so both last windows start from T_1
TAIL_SHARED = allocation((0,  0,  0,  0,  0),
                         (0,  4,  4,  6,  0),
                         (0,  3,  0,  6,  3),
                         (0,  0,  0,  0,  0),
                         (0,  5,  5,  7,  0),
                         (0,  3,  0,  7,  3))

# The last window of decoder 0 starts from entry 3 as the previous block left
# it, and decoder 0's forward recursion from its own T_0
CARRY = allocation((10,  0,  0,  0,  0),
                   (0,   4,  4,  6,  0),
                   (0,   3,  0,  6, 10),
                   (0,   0,  0,  0,  0),
                   (0,   5,  5,  7,  0),
                   (0,  11,  0,  7, 11))

# Forward start of decoder 0 on its own prefetch entry, read before P(0);
# forward start of decoder 1 on decoder 0's last end-of-window entry, which
# decoder 1 then prefetches into and reads
ORDER = allocation((4,  0,  0,  0,  0),
                   (0,  4,  4,  6,  0),
                   (0,  2,  0,  9,  2),
                   (9,  0,  0,  0,  0),
                   (0,  9,  9,  7,  0),
                   (0,  3,  0,  7,  3))

# BUNDLE words of rf_malformed, sent after the standard program. The legal
# words come first, so that every malformed word, had it been taken, would
# decide its slot. Most malformed ones also change a field that their phase uses.
#   slot  FS  BS  BD  ED  TD   reserved  well-formed  rule broken
MALFORMED_WORDS = [
    (2, (0, 10,  0,  6, 10), None, True),
    (5, (0, 11,  0,  7, 11), None, True),
    (1, (0,  4,  4,  6,  0), None, True),
    (2, (0, 13,  4,  6, 10), None, False),   # BD in an epilogue slot
    (1, (0,  9,  0,  6,  0), None, False),   # BD names entry 0
    (1, (3,  9,  4,  6,  0), None, False),   # FS in a steady slot
    (0, (2,  5,  0,  0,  0), None, False),   # BS in a prologue slot
    (3, (3,  0,  0,  7,  0), None, False),   # ED in a prologue slot
    (4, (0, 11,  5,  7, 11), None, False),   # TD in a steady slot
    (5, (0, 11,  0,  0, 11), None, False),   # ED names entry 0
    (5, (0, 11,  0,  7,  0), None, False),   # TD names entry 0
    (2, (1, 14,  0,  6, 10), None, False),   # FS in an epilogue slot
    (4, (0,  5,  5,  0,  0), None, False),   # ED names entry 0
    (5, (0, 12,  0,  7, 11), 33,   False),   # reserved bit 33
    (2, (0, 14,  0,  6, 10), 59,   False),   # reserved bit 59
]


def malformed_words():
    words = []
    for slot, fields, reserved, _ in MALFORMED_WORDS:
        word = bundle_word(slot, SlotEntries(*fields))
        if reserved is not None:
            word |= 1 << reserved
        words.append(word)
    return words


def allocation_words(entries):
    return [bundle_word(slot, entries[slot]) for slot in range(6)]


#   name             LLRs and configuration  allocation    start
RF_CASES = [
    ("rf_unwritten",   "k1008_i2",  UNWRITTEN,   "chain"),
    ("rf_permuted",    "k1008_i2",  PERMUTED,    "any"),
    ("rf_malformed",   "k1008_i2",  None,        "any"),
    ("rf_tail_shared", "k1008_i2",  TAIL_SHARED, "any"),
    ("rf_carry",       "k1008_i2",  CARRY,       "chain"),
    ("rf_order",       "k1008_i2",  ORDER,       "chain"),
]

# Blocks of the testbench's rf test in order, each after the BUNDLE words
# of its allocation (the word list for rf_malformed). A reset is a pulse of
# rst_n, and the test begins after the power-on reset.
RF_SEQUENCE = [
    "rf_unwritten",
    "rf_permuted",
    "k1008_i2",
    "k40_i1",
    "rf_malformed",
    "rf_tail_shared",
    "rf_carry",
    "rf_order",
    "reset",
    "rf_unwritten",
]

# Cases whose allocation must decode as the standard program
RF_EXACT = {"rf_permuted", "rf_malformed"}


def channel_block(block_size, f1, f2, seed, es_n0_db=ES_N0_DB, steps_per_unit=STEPS_PER_UNIT):
    generator = lte.new_generator(seed)
    info = lte.random_bits(block_size, generator)
    code = lte.turbo_encode(info, lte.qpp_interleaver(block_size, f1, f2))
    llrs = {}
    channel_errors = {}
    for stream in ("systematic", "parity1", "parity2", "tail1", "tail2"):
        soft = lte.bpsk_awgn_llrs(code[stream], es_n0_db, generator)
        llrs[stream] = lte.quantize_llrs(soft, steps_per_unit)
        channel_errors[stream] = sum(int(value < 0) != bit for value, bit in zip(llrs[stream], code[stream]))
    return info, llrs, channel_errors


def build_case(widths, name, block_size, f1, f2, iterations, scale, seed, ext_mask):
    config = BlockConfig(
        block_size=block_size,
        f1=f1,
        f2=f2,
        iterations=iterations,
        window_count=-(-block_size // 128),
        scale=scale,
        ext_mask=ext_mask,
    )
    assert config.valid(), f"{name}: configuration is not valid"
    info, llrs, channel_errors = channel_block(block_size, f1, f2, seed, *CHANNELS.get(name, ()))
    beats = vectors.llr_beats(llrs["systematic"], llrs["parity1"], llrs["parity2"], llrs["tail1"], llrs["tail2"])
    decoder = TurboDecoder(config, widths)
    hard = decoder.decode(llrs["systematic"], llrs["parity1"], llrs["parity2"], llrs["tail1"], llrs["tail2"])
    return {
        "llrs":           llrs,
        "name":           name,
        "config":         config,
        "info":           info,
        "beats":          beats,
        "hard":           hard,
        "output":         output_beats(hard, block_size),
        "channel_errors": channel_errors,
        "statistics":     decoder.statistics.maximum,
        "widths":         widths,
    }


def random_register_file(state, generator, widths):
    """Register file with every entry 1 to 15 holding a metric vector of spread at most 3D."""
    rf = state.rf.copy()
    for entry in range(1, 16):
        base = generator.randint(-5000, 5000)
        rf.write(entry, [base + generator.randint(0, 3 * widths.start_offset) for _ in range(8)])
    return rf


def decode_with(config, llrs, widths, rf):
    return TurboDecoder(config, widths, rf=rf).decode(
        llrs["systematic"], llrs["parity1"], llrs["parity2"], llrs["tail1"], llrs["tail2"])


def build_rf_cases(widths, cases):
    """Run the rf test's block sequence through the model, from the power-on reset."""
    by_name = {case["name"]: case for case in cases}
    definitions = {name: (source, entries, start) for name, source, entries, start in RF_CASES}
    generator = lte.new_generator(61)
    state = BlockState(widths)
    built = {}
    checks = []
    before_reset = None
    for position, step in enumerate(RF_SEQUENCE):
        if step == "reset":
            before_reset = state.rf.copy()
            state.reset()
            continue
        source, entries, start = definitions.get(step, (step, STANDARD_ALLOCATION, "any"))
        words = malformed_words() if entries is None else allocation_words(entries)
        base = by_name[source]
        verdicts = state.apply(words)
        config = state.configure(base["config"])
        start_rf = state.rf.copy()
        decoder = TurboDecoder(config, widths, rf=state.rf)
        llrs = base["llrs"]
        hard = decoder.decode(llrs["systematic"], llrs["parity1"], llrs["parity2"], llrs["tail1"], llrs["tail2"])
        label = f"{step} (step {position})"

        # Same answer from any start where the allocation reads nothing left by earlier blocks
        if start == "any":
            other = decode_with(config, llrs, widths, random_register_file(state, generator, widths))
            checks.append((other == hard, f"{label}: same decisions from a random register file"))
        if step not in definitions:
            checks.append((config.allocation == STANDARD_ALLOCATION and hard == base["hard"],
                           f"{label}: standard program sent explicitly decodes as the standard"))
            continue
        differing = sum(a != b for a, b in zip(hard, base["hard"]))
        if step in RF_EXACT:
            checks.append((allocation_exact(config.allocation, config.ext_mask) and differing == 0,
                           f"{label}: exact allocation, decisions equal {source}"))
        else:
            checks.append((not allocation_exact(config.allocation, config.ext_mask) and differing > 0,
                           f"{label}: {differing} decisions differ from {source} under the standard program"))
        if step in built:
            checks.append((built[step]["hard"] == hard, f"{label}: same decisions as its first run"))
            if before_reset is not None and position == RF_SEQUENCE.index("reset") + 1:
                stale = decode_with(config, llrs, widths, before_reset)
                checks.append((stale != hard, f"{label}: decisions differ without the reset before it"))
            continue
        built[step] = {
            **base,
            "name":       step,
            "config":     config,
            "hard":       hard,
            "output":     output_beats(hard, config.block_size),
            "statistics": decoder.statistics.maximum,
            "start_rf":   start_rf,
            "words":      words,
            "verdicts":   verdicts,
            "source":     source,
            "start":      start,
            "step":       position,
        }
    checks += rf_sensitivity(built, widths)
    return [built[name] for name, _, _, _ in RF_CASES], checks


def rf_sensitivity(built, widths):
    """Wrong outcomes that each register-file case tells apart from the right one."""
    checks = []

    # T_0 kept in place of T_1 on the shared entry
    case = built["rf_tail_shared"]
    config = case["config"]
    wrong = list(config.allocation)
    wrong[5] = SlotEntries(0, 3, 0, 7, 9)
    hard = decode_with(BlockConfig(**{**vars(config), "allocation": tuple(wrong)}), case["llrs"], widths,
                       case["start_rf"].copy())
    checks.append((hard != case["hard"], "rf_tail_shared: T_0 winning the shared entry changes the decisions"))

    # Entry 0 read as uniform metrics by a backward start
    case = built["rf_unwritten"]
    config = case["config"]
    wrong = list(config.allocation)
    wrong[4] = SlotEntries(0, 13, 5, 7, 0)
    hard = decode_with(BlockConfig(**{**vars(config), "allocation": tuple(wrong)}), case["llrs"], widths,
                       case["start_rf"].copy())
    checks.append((hard != case["hard"], "rf_unwritten: entry 0 read as the uniform vector changes the decisions"))

    # Entries cleared by LOAD
    for name in ("rf_carry", "rf_order"):
        case = built[name]
        fresh = BlockState(widths).rf
        hard = decode_with(case["config"], case["llrs"], widths, fresh)
        checks.append((hard != case["hard"], f"{name}: decisions differ when the entries start uniform"))

    # Every malformed word that, taken, would change a used field of its slot
    case = built["rf_malformed"]
    final = case["config"].allocation
    for word, accepted, (slot, fields, _, legal) in zip(case["words"], case["verdicts"], MALFORMED_WORDS):
        checks.append((accepted == legal, f"rf_malformed: word {word:016x} {'taken' if accepted else 'dropped'}"))
        if accepted:
            continue
        used = SlotEntries(*fields)
        phase = slot % 3
        kept = {0: ("fs",), 1: ("bs", "bd", "ed"), 2: ("bs", "ed", "td")}[phase]
        trial = list(final)
        trial[slot] = SlotEntries(**{name: getattr(used, name) if name in kept else 0
                                     for name in ("fs", "bs", "bd", "ed", "td")})
        if not allocation_legal(trial):
            print(f"  word {word:016x}: if taken, it would write entry 0, whose outcome is not defined")
            continue
        hard = decode_with(BlockConfig(**{**vars(case["config"]), "allocation": tuple(trial)}), case["llrs"],
                           widths, case["start_rf"].copy())
        checks.append((hard != case["hard"], f"rf_malformed: word {word:016x}, if taken, would change the decisions"))
    return checks


class TailFaultDecoder(TurboDecoder):
    """Wrapped decoder with one bit of one tail vector stuck."""

    def __init__(self, config, widths, fault):
        super().__init__(config, widths, wrapped=True)
        self.fault = fault

    def tail_vectors(self, tail1, tail2):
        tails = [tail_metrics(tail1, self.widths), tail_metrics(tail2, self.widths)]
        decoder, state, bit, value = self.fault
        word = wrap(tails[decoder][state], self.widths.metric)
        word = word | (1 << bit) if value else word & ~(1 << bit)
        tails[decoder][state] = to_signed(word, self.widths.metric)
        return tails


def tail_fault_count(case):
    """Stuck bits of T_0 and T_1 that change the decisions, out of all of them."""
    widths = case["widths"]
    llrs = case["llrs"]
    arguments = (llrs["systematic"], llrs["parity1"], llrs["parity2"], llrs["tail1"], llrs["tail2"])
    faults = [(decoder, state, bit, value) for decoder in (0, 1) for state in range(8)
              for bit in range(widths.metric) for value in (0, 1)]
    moved = 0
    for fault in faults:
        try:
            moved += TailFaultDecoder(case["config"], widths, fault).decode(*arguments) != case["hard"]
        except MetricBoundError:
            pass
    return moved, len(faults)


def errors_with_fewer_iterations(case):
    config = case["config"]
    if config.iterations == 1:
        return None
    shorter = BlockConfig(**{**vars(config), "iterations": config.iterations - 1})
    llrs = case["llrs"]
    hard = TurboDecoder(shorter, case["widths"]).decode(
        llrs["systematic"], llrs["parity1"], llrs["parity2"], llrs["tail1"], llrs["tail2"])
    return sum(a != b for a, b in zip(hard, case["info"]))


def case_files(case):
    """File name and text of every vector file of one block."""
    config = case["config"]
    config_values = [
        config.block_size,
        config.f1,
        config.f2,
        config.iterations,
        config.window_count,
        config.scale,
        config.llr_beats,
        config.output_beats,
        config.ext_mask,
    ] + [entries.packed() for entries in config.allocation]
    files = {}
    files[f"{case['name']}_cfg.hex"] = vectors.hex_text(config_values, 5)
    files[f"{case['name']}_llr.hex"] = vectors.hex_text([(tlast << 48) | data for tlast, data in case["beats"]], 13)
    files[f"{case['name']}_hd.hex"] = vectors.hex_text([pack_output_beat(beat) for beat in case["output"]], 9)
    files[f"{case['name']}_info.hex"] = vectors.hex_text(vectors.bits_to_words(case["info"], config.block_size), 8)
    if case["name"] == "rf_malformed":
        files["rf_malformed_words.hex"] = vectors.hex_text(
            [(int(accepted) << 64) | word for word, accepted in zip(case["words"], case["verdicts"])], 17)
    return files


def block_list_text(cases):
    lines = [
        vectors.GENERATED_NOTE,
        f"{vectors.WIDTH_NOTE} {cases[0]['widths'].metric}",
        "// name          K     f1   f2   iterations windows scale ext_mask(hex) entries of slots 0 to 5 (hex)",
    ]
    for case in cases:
        config = case["config"]
        entries = " ".join(f"{slot.packed():05x}" for slot in config.allocation)
        lines.append(f"{case['name']:<15} {config.block_size:<5} {config.f1:<4} {config.f2:<4} "
                     f"{config.iterations:<10} {config.window_count:<7} {config.scale:<5} {config.ext_mask:02x}"
                     f"            {entries}")
    return "\n".join(lines) + "\n"


def build_all(width=DEFAULT_WIDTH, checks=None):
    cases = [build_case(Widths(width), *block) for block in BLOCKS]
    rf_cases, rf_checks = build_rf_cases(Widths(width), cases)
    if checks is not None:
        checks += rf_checks
    return cases + rf_cases


def all_files(cases):
    files = {}
    for case in cases:
        files.update(case_files(case))
    files["blocks.txt"] = block_list_text(cases)
    return files


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the decoder test vectors")
    parser.add_argument("--width", type=int, default=DEFAULT_WIDTH, help="state metric width W")
    arguments = parser.parse_args()
    start = time.time()
    rf_checks = []
    cases = build_all(arguments.width, rf_checks)

    print(f"W={arguments.width}, Es/N0 {ES_N0_DB} dB, quantized LLR = round({STEPS_PER_UNIT} * 2y/sigma^2) saturated to 8 bits")
    for name, (es_n0_db, steps_per_unit) in CHANNELS.items():
        print(f"{name}: Es/N0 {es_n0_db} dB, quantized LLR = round({steps_per_unit} * 2y/sigma^2)")
    print(f"{'block':<14} {'K':>5} {'iter':>4} {'scale':>5} {'mask':>4} {'sys err':>7} {'coded err':>9} "
          f"{'decoded err':>11} {'one less':>8} {'alpha':>5} {'beta':>5} {'cand':>5}")
    failures = []
    for case in cases:
        config = case["config"]
        coded_errors = sum(case["channel_errors"].values())
        decoded_errors = sum(a != b for a, b in zip(case["hard"], case["info"]))
        statistics = case["statistics"]
        fewer = errors_with_fewer_iterations(case) if "start_rf" not in case else None
        print(f"{case['name']:<14} {config.block_size:>5} {config.iterations:>4} {config.scale:>5} "
              f"{config.ext_mask:>4x} {case['channel_errors']['systematic']:>7} {coded_errors:>9} "
              f"{decoded_errors:>11} {'-' if fewer is None else fewer:>8} {statistics['alpha_span']:>5} {statistics['beta_span']:>5} "
              f"{statistics['candidate_span']:>5}")
        if "start_rf" in case:
            continue
        if case["channel_errors"]["systematic"] == 0:
            failures.append(f"{case['name']}: no channel errors")
        if decoded_errors and case["name"] not in EXT_SUPPRESSED | RESIDUAL_ERRORS:
            failures.append(f"{case['name']}: {decoded_errors} decoded errors")
        if not decoded_errors and case["name"] in RESIDUAL_ERRORS:
            failures.append(f"{case['name']}: converged, so it shows no residual errors")

    by_name = {case["name"]: case for case in cases}
    differing = sum(a != b for a, b in zip(by_name["k512_ext0"]["hard"], by_name["k512_i4"]["hard"]))
    print(f"k512_ext0 output differs from k512_i4 in {differing} bits")
    moved, faults = tail_fault_count(by_name["k40_tails"])
    print(f"k40_tails: {moved} of {faults} stuck tail-metric bits change the decisions")
    if moved < TAIL_FAULT_FLOOR:
        failures.append(f"k40_tails: {moved} stuck tail-metric bits change the decisions, fewer than {TAIL_FAULT_FLOOR}")
    print("register-file cases, in the order " + ", ".join(RF_SEQUENCE))
    for passed, message in rf_checks:
        print(f"  {'pass' if passed else 'FAIL'}  {message}")
        if not passed:
            failures.append(message)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("nothing written")
        return 1

    directory = vectors.CASES_DIRECTORY
    directory.mkdir(parents=True, exist_ok=True)
    for name, text in all_files(cases).items():
        (directory / name).write_text(text)
    total = sum(path.stat().st_size for path in directory.iterdir())
    print(f"wrote {directory} ({total} bytes) in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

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
from model.tdec_model import DEFAULT_WIDTH, BlockConfig, TurboDecoder, Widths, output_beats, pack_output_beat

# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------

# Es/N0 of -4.2 dB is 0.57 dB Eb/N0 at rate 1/3, close to the waterfall of
# the long blocks. The seeds were picked at W = 10 so that each block decodes
# free of errors only in its last one or two iterations, because a correctly
# decoded block that converged early hides most arithmetic faults. At W = 11
# wl_b and k40_i8 are already free of errors one iteration earlier.
# The LLR scale suits W = 11, whose sys+a-priori sum saturates at 128 and
# whose parity saturates at 64.
ES_N0_DB       = -4.2
STEPS_PER_UNIT = 16

# Two-iteration blocks at a lower Es/N0 with a coarser quantization keep many
# residual errors and saturate the sys+a-priori sums and the parity values
# often (k6144_sat also a third of its 8-bit systematic LLRs). Their seeds were picked so that
# a change of two in one tail metric still moves some hard decisions.
#   name          Es/N0  steps per unit
CHANNELS = {
    "k6144_sat":  (-5.0, 64),
    "k6144_i2":   (-5.0, 32),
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
]

# Blocks whose output may legitimately differ from the information bits
EXT_SUPPRESSED = {"k512_ext0"}

# Too few iterations to converge, so residual errors expose arithmetic faults
RESIDUAL_ERRORS = {"k1008_i2", "k6144_sat", "k6144_i2"}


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
    ]
    files = {}
    files[f"{case['name']}_cfg.hex"] = vectors.hex_text(config_values, 4)
    files[f"{case['name']}_llr.hex"] = vectors.hex_text([(tlast << 48) | data for tlast, data in case["beats"]], 13)
    files[f"{case['name']}_hd.hex"] = vectors.hex_text([pack_output_beat(beat) for beat in case["output"]], 9)
    files[f"{case['name']}_info.hex"] = vectors.hex_text(vectors.bits_to_words(case["info"], config.block_size), 8)
    return files


def block_list_text(cases):
    lines = [
        vectors.GENERATED_NOTE,
        f"{vectors.WIDTH_NOTE} {cases[0]['widths'].metric}",
        "// name       K     f1   f2   iterations windows scale ext_mask(hex)",
    ]
    for case in cases:
        config = case["config"]
        lines.append(f"{case['name']:<12} {config.block_size:<5} {config.f1:<4} {config.f2:<4} "
                     f"{config.iterations:<10} {config.window_count:<7} {config.scale:<5} {config.ext_mask:02x}")
    return "\n".join(lines) + "\n"


def build_all(width=DEFAULT_WIDTH):
    return [build_case(Widths(width), *block) for block in BLOCKS]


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
    cases = build_all(arguments.width)

    print(f"W={arguments.width}, Es/N0 {ES_N0_DB} dB, quantized LLR = round({STEPS_PER_UNIT} * 2y/sigma^2) saturated to 8 bits")
    for name, (es_n0_db, steps_per_unit) in CHANNELS.items():
        print(f"{name}: Es/N0 {es_n0_db} dB, quantized LLR = round({steps_per_unit} * 2y/sigma^2)")
    print(f"{'block':<10} {'K':>5} {'iter':>4} {'scale':>5} {'mask':>4} {'sys err':>7} {'coded err':>9} "
          f"{'decoded err':>11} {'one less':>8} {'alpha':>5} {'beta':>5} {'cand':>5}")
    failures = []
    for case in cases:
        config = case["config"]
        coded_errors = sum(case["channel_errors"].values())
        decoded_errors = sum(a != b for a, b in zip(case["hard"], case["info"]))
        statistics = case["statistics"]
        fewer = errors_with_fewer_iterations(case)
        print(f"{case['name']:<10} {config.block_size:>5} {config.iterations:>4} {config.scale:>5} "
              f"{config.ext_mask:>4x} {case['channel_errors']['systematic']:>7} {coded_errors:>9} "
              f"{decoded_errors:>11} {'-' if fewer is None else fewer:>8} {statistics['alpha_span']:>5} {statistics['beta_span']:>5} "
              f"{statistics['candidate_span']:>5}")
        if case["channel_errors"]["systematic"] == 0:
            failures.append(f"{case['name']}: no channel errors")
        if decoded_errors and case["name"] not in EXT_SUPPRESSED | RESIDUAL_ERRORS:
            failures.append(f"{case['name']}: {decoded_errors} decoded errors")
        if not decoded_errors and case["name"] in RESIDUAL_ERRORS:
            failures.append(f"{case['name']}: converged, so it shows no residual errors")

    by_name = {case["name"]: case for case in cases}
    differing = sum(a != b for a, b in zip(by_name["k512_ext0"]["hard"], by_name["k512_i4"]["hard"]))
    print(f"k512_ext0 output differs from k512_i4 in {differing} bits")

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

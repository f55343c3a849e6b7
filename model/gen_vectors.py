#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_vectors.py  Stream-level test vector sets from the model
# ---------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy

import channel
import epd_model

SETS = ("workload", "random", "numeric", "confident")

SEEDS = {
    "workload":  101,
    "random":    202,
    "numeric":   303,
    "confident": 404,
}

MAX_SUBCARRIERS = 64

# ---------------------------------------------------------------------------
# Set contents
# ---------------------------------------------------------------------------

def burst(modulation16, beta, cases):
    return dict(modulation=modulation16, beta=beta, cases=cases)


def random_modulation(generator):
    return int(generator.integers(0, 1 << 16))


def workload_set(generator):
    bursts = []
    for size in (16, 16, 13, 3):
        modulation16 = random_modulation(generator)
        beta = int(generator.choice([64, 64, 96, 128]))
        cases = [channel.channel_subcarrier(generator, 20.0, modulation16) for _ in range(size)]
        bursts.append(burst(modulation16, beta, cases))
    return bursts


def random_set(generator):
    bursts = []
    total = 0
    while total < MAX_SUBCARRIERS - 12:
        size = int(generator.integers(1, 13))
        modulation16 = random_modulation(generator)
        beta = int(generator.integers(0, 256))
        cases = [channel.channel_subcarrier(generator, float(generator.uniform(0.0, 30.0)), modulation16)
                 for _ in range(size)]
        bursts.append(burst(modulation16, beta, cases))
        total += size
    return bursts


# Weak layers put P_ii above 16 and up to its saturation at 32, and at high
# SNR their new precision far exceeds the prior cap of 15 G_ii.
def weak_channel(generator, modulation16, snr_db):
    gain = 10.0 ** generator.uniform(-2.3, -1.7)
    H = channel.rayleigh(generator) * numpy.sqrt(gain)
    n0 = gain * 10.0 ** (-generator.uniform(*snr_db) / 10.0)
    return channel.make_subcarrier(generator, H, n0, modulation16)


# Strong diagonal channel with y of every layer within 2^12 codes of the
# saturation of b = sat(rnd(y, 7) + gp, 18), on both sides and in both parts
def matched_filter_limit(generator):
    G = numpy.diag(generator.uniform(6.5, 7.9, epd_model.LAYERS)).astype(complex)
    for i in range(epd_model.LAYERS):
        for k in range(i + 1, epd_model.LAYERS):
            G[i, k] = 0.15 * (generator.standard_normal() + 1j * generator.standard_normal())
            G[k, i] = numpy.conj(G[i, k])
    n0 = 10.0 ** generator.uniform(-0.5, 0.5)

    y = []
    for _ in range(epd_model.LAYERS):
        parts = []
        for _ in range(2):
            size = (1 << 17) + int(generator.integers(-4096, 4097))
            sign = 1 if generator.integers(0, 2) else -1
            parts.append(sign * size * 128 + int(generator.integers(-64, 64)))
        y.append(tuple(parts))
    return dict(gram_upper=channel.gram_codes(G), y_codes=y, n0_code=channel.n0_code(n0))


# G = I and N0 = 1 give g = 256 (1.0) on every layer, and t comes within two
# codes of y / 128. At t = -362 the QPSK distance difference is -1024, so diff g
# is -2^18, exactly half an LLR step below 0, which must round to 0. The parts
# step t by about one code a layer across that point and its positive mirror.
HALF_STEP_Y = 362 * 128


def half_step_subcarrier():
    G = numpy.eye(epd_model.LAYERS, dtype=complex)
    y = []
    for layer in range(epd_model.LAYERS):
        offset = 128 * (layer - 4)
        y.append((-HALF_STEP_Y + offset, HALF_STEP_Y - offset))
    return dict(gram_upper=channel.gram_codes(G), y_codes=y, n0_code=channel.n0_code(1.0))


# G = I and N0 = 1/16 give g = 4,100 on every layer of iteration 3, and t
# comes within four codes of y / 128. The QPSK products of b0 then step from
# 126.6 to 128.4 LLR codes over the eight layers, and b1 mirrors them, so
# layers 0 to 3 leave at +-127 without the clip marker and layers 4 to 7 with it.
CLIP_EDGE_Y = 5772 * 128


def clip_edge_subcarrier():
    G = numpy.eye(epd_model.LAYERS, dtype=complex)
    y = []
    for layer in range(epd_model.LAYERS):
        offset = 1536 * (layer - 4)
        y.append((CLIP_EDGE_Y + offset, -CLIP_EDGE_Y - offset))
    return dict(gram_upper=channel.gram_codes(G), y_codes=y, n0_code=channel.n0_code(1.0 / 16.0))


def numeric_set(generator, half_step=True, clip_edge=True):
    kinds = ["n0_zero", "n0_max", "zero_column", "duplicate_columns", "high_snr", "full_scale"]
    bursts = []
    for modulation16, beta in ((0x0000, 64), (0xE4E4, 128), (0xAAAA, 200)):
        cases = [channel.edge_channel(generator, kind, modulation16) for kind in kinds]
        bursts.append(burst(modulation16, beta, cases))
    cases = []
    for _ in range(4):
        gram_upper, y, n0 = channel.random_code_case(generator)
        cases.append(dict(gram_upper=gram_upper, y_codes=y, n0_code=n0))

    # conjugate of an imaginary part of -32768 saturates at the ingress
    first = cases[0]["gram_upper"]
    first[1] = (first[1][0], -32768)
    bursts.append(burst(0x1B1B, 255, cases))

    # Format limits. A child generator draws them, so that the cases above
    # and the tags keep their values.
    limits = generator.spawn(1)[0]
    for modulation16, beta, snr_db in ((0x0000, 64, (5.0, 30.0)), (0xE4E4, 128, (-3.0, 6.0))):
        cases = [weak_channel(limits, modulation16, snr_db) for _ in range(8)]
        bursts.append(burst(modulation16, beta, cases))
    cases = [matched_filter_limit(limits) for _ in range(8)]
    bursts.append(burst(0x1B1B, 96, cases))

    if half_step:
        bursts.append(burst(0x0000, 64, [half_step_subcarrier()]))
    if clip_edge:
        bursts.append(burst(0x0000, 64, [clip_edge_subcarrier()]))
    return bursts


def confident_set(generator):
    G = numpy.eye(epd_model.LAYERS, dtype=complex)
    cases = []
    for _ in range(16):
        bits, symbols = channel.random_symbols(generator, 0)
        noise = numpy.sqrt(0.1 / 2.0) * (generator.standard_normal(epd_model.LAYERS) +
                                         1j * generator.standard_normal(epd_model.LAYERS))
        y = symbols + noise
        cases.append(dict(G=G, y=y, n0=0.1, bits=bits, gram_upper=channel.gram_codes(G),
                          y_codes=channel.y_codes(y), n0_code=channel.n0_code(0.1)))
    return [burst(0x0000, 64, cases[:8]), burst(0x0000, 64, cases[8:])]


BUILDERS = {
    "workload":  workload_set,
    "random":    random_set,
    "numeric":   numeric_set,
    "confident": confident_set,
}

# ---------------------------------------------------------------------------
# Stream encoding
# ---------------------------------------------------------------------------

def encode(bursts, tag_start, corrupt=None):
    gram_lines = []
    llr_lines = []
    burst_lines = []
    tag = tag_start
    for entry in bursts:
        cases = entry["cases"]
        burst_lines.append("%08x" % (len(cases) << 24 | (entry["beta"] & 0xFF) << 16 | entry["modulation"]))
        for index, case in enumerate(cases):
            first = 1 if index == 0 else 0
            last = 1 if index == len(cases) - 1 else 0
            beats = epd_model.message_beats(tag, case["n0_code"], case["gram_upper"], case["y_codes"],
                                            first, last)
            for number, data in enumerate(beats):
                user = 1 if number == 0 else 0
                final = 1 if number == len(beats) - 1 else 0
                gram_lines.append("%033x" % (user << 129 | final << 128 | data))
            result = epd_model.subcarrier(case["gram_upper"], case["y_codes"], case["n0_code"],
                                          entry["modulation"], entry["beta"])
            for layer, data in enumerate(result["beats"]):
                final = 1 if layer == epd_model.LAYERS - 1 else 0
                if corrupt == len(llr_lines):
                    data ^= 1
                llr_lines.append("%021x" % (final << 80 | tag << 64 | data))
            tag = (tag + 1) & 0xFFFF
    return gram_lines, llr_lines, burst_lines


def write_set(name, seed, folder, corrupt=None, half_step=True, clip_edge=True):
    generator = numpy.random.default_rng(seed)
    if half_step and clip_edge:
        bursts = BUILDERS[name](generator)
    else:
        bursts = BUILDERS[name](generator, half_step=half_step, clip_edge=clip_edge)
    total = sum(len(entry["cases"]) for entry in bursts)
    if total > MAX_SUBCARRIERS:
        raise ValueError("set %s holds %d subcarriers" % (name, total))
    tag_start = int(generator.integers(0, 1 << 16))
    gram_lines, llr_lines, burst_lines = encode(bursts, tag_start, corrupt)

    os.makedirs(folder, exist_ok=True)
    header = "// generated by model/gen_vectors.py --set %s --seed %d" % (name, seed)
    if corrupt is not None:
        header += " --corrupt-llr %d" % corrupt
    if not half_step:
        header += " --no-half-step"
    if not clip_edge:
        header += " --no-clip-edge"
    files = {
        "gram.hex":   gram_lines,
        "llr.hex":    llr_lines,
        "bursts.hex": burst_lines,
        "count.hex":  ["%08x%08x" % (len(gram_lines), len(llr_lines))],
    }
    for filename, lines in files.items():
        with open(os.path.join(folder, filename), "w") as handle:
            handle.write(header + "\n")
            for line in lines:
                handle.write(line + "\n")
    return total, len(bursts)


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def main(argv):
    root = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases", "vectors")
    parser = argparse.ArgumentParser(prog="gen_vectors.py")
    parser.add_argument("--set", choices=SETS, action="append", help="set to write, default all")
    parser.add_argument("--seed", type=int, help="seed, default the set's own")
    parser.add_argument("--out", default=root, help="folder that receives one folder per set")
    parser.add_argument("--corrupt-llr", type=int, metavar="LINE",
                        help="flip bit 0 of one expected LLR beat, for a failing check")
    parser.add_argument("--no-half-step", action="store_true",
                        help="leave out the numeric set's half-step subcarrier, for a failing check")
    parser.add_argument("--no-clip-edge", action="store_true",
                        help="leave out the numeric set's clip-edge subcarrier, for a failing check")
    arguments = parser.parse_args(argv)
    if arguments.no_half_step and arguments.set != ["numeric"]:
        parser.error("--no-half-step applies to --set numeric alone")
    if arguments.no_clip_edge and arguments.set != ["numeric"]:
        parser.error("--no-clip-edge applies to --set numeric alone")

    for name in arguments.set or SETS:
        seed = SEEDS[name] if arguments.seed is None else arguments.seed
        folder = name
        if arguments.corrupt_llr is not None:
            folder += "_corrupt_llr"
        if arguments.no_half_step:
            folder += "_no_half_step"
        if arguments.no_clip_edge:
            folder += "_no_clip_edge"
        total, count = write_set(name, seed, os.path.join(arguments.out, folder), arguments.corrupt_llr,
                                 not arguments.no_half_step, not arguments.no_clip_edge)
        print("%-10s %3d subcarriers in %d bursts, seed %d" % (name, total, count, seed))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_float.py  Fixed-point LLRs against the floating-point detector
# ---------------------------------------------------------------------------

import argparse
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy

import channel
import epd_float
import epd_model

MODULATIONS = (("QPSK", 0x0000), ("16-QAM", 0x5555), ("64-QAM", 0xAAAA))
BER_FACTOR  = 1.5
BER_MARGIN  = 2e-3

# ---------------------------------------------------------------------------
# One operating point
# ---------------------------------------------------------------------------

def run_point(arguments):
    name, modulation16, snr, count, seed, beta = arguments
    generator = numpy.random.default_rng([seed, modulation16, int(round(snr * 10))])
    bits_total = 0
    agree = 0
    error_sum = 0.0
    fixed_errors = 0
    float_errors = 0
    saturated = 0
    flagged = 0
    for _ in range(count):
        case = channel.channel_subcarrier(generator, snr, modulation16)
        fixed = epd_model.subcarrier(case["gram_upper"], case["y_codes"], case["n0_code"],
                                     modulation16, beta)
        reference = epd_float.detect(case["G"], case["y"], case["n0"], modulation16, beta)
        for layer in range(epd_model.LAYERS):
            flagged += epd_model.unpack_llr_beat(fixed["beats"][layer])["flag"]
            for position, bit in enumerate(case["bits"][layer]):
                code = fixed["llrs"][layer][position]
                value = reference[layer][position]
                fixed_bit = 0 if code >= 0 else 1
                float_bit = 0 if value >= 0 else 1
                bits_total += 1
                agree += fixed_bit == float_bit
                error_sum += abs(code * epd_float.LLR_STEP - min(max(value, -epd_float.LLR_MAX), epd_float.LLR_MAX))
                fixed_errors += fixed_bit != bit
                float_errors += float_bit != bit
                saturated += abs(code) == 127
    return dict(name=name, snr=snr, bits=bits_total, agree=agree / bits_total,
                error=error_sum / bits_total, fixed_ber=fixed_errors / bits_total,
                float_ber=float_errors / bits_total, saturated=saturated / bits_total,
                flagged=flagged / (count * epd_model.LAYERS))


def confident_case(count, seed, n0, gain):
    """G = gain I, QPSK: fixed LLRs against the exact LLRs 4 a y / N0 of a diagonal channel."""
    generator = numpy.random.default_rng(seed)
    wrong = 0
    bit_errors = 0
    sizes = []
    exact_sizes = []
    amplitude = 1.0 / numpy.sqrt(2.0)
    for _ in range(count):
        bits, symbols = channel.random_symbols(generator, 0)
        G = gain * numpy.eye(epd_model.LAYERS, dtype=complex)
        noise = numpy.sqrt(gain * n0 / 2.0) * (generator.standard_normal(8) + 1j * generator.standard_normal(8))
        y = gain * symbols + noise
        fixed = epd_model.subcarrier(channel.gram_codes(G), channel.y_codes(y), channel.n0_code(n0), 0, 64)
        for layer in range(epd_model.LAYERS):
            for position, component in enumerate((y[layer].real, y[layer].imag)):
                code = fixed["llrs"][layer][position]
                exact = 4.0 * amplitude * component / n0
                if abs(exact) >= 1.0:
                    wrong += code == 0 or (code > 0) != (exact > 0)
                bit_errors += (code < 0) != (bits[layer][position] == 1)
                sizes.append(abs(code) * epd_float.LLR_STEP)
                exact_sizes.append(min(abs(exact), epd_float.LLR_MAX))
    return dict(bits=len(sizes), wrong=wrong, errors=bit_errors, mean=float(numpy.mean(sizes)),
                exact_mean=float(numpy.mean(exact_sizes)))


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

def main(argv):
    parser = argparse.ArgumentParser(prog="compare_float.py")
    parser.add_argument("--count", type=int, default=200, help="subcarriers per point")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--beta", type=int, default=64)
    parser.add_argument("--snr", type=float, nargs="+", default=[0, 5, 10, 15, 20, 25, 30])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--confident-n0", type=float, default=0.1)
    parser.add_argument("--confident-gain", type=float, default=1.0, help="diagonal of G")
    parser.add_argument("--check", action="store_true",
                        help="fail on a missed accuracy limit or a wrong confident LLR")
    arguments = parser.parse_args(argv)

    points = [(name, code, snr, arguments.count, arguments.seed, arguments.beta)
              for name, code in MODULATIONS for snr in arguments.snr]
    with multiprocessing.Pool(arguments.threads) as pool:
        results = pool.map(run_point, points)

    print("Fixed-point against floating-point LLRs, %d subcarriers per point, beta %d, seed %d"
          % (arguments.count, arguments.beta, arguments.seed))
    print()
    header = "%-8s %5s %9s %11s %10s %10s %10s %9s %6s" % (
        "Mod", "SNR", "Sign agr", "Mean error", "BER fixed", "BER float", "Saturated", "Flagged",
        "Limit")
    print(header)
    print("-" * len(header))
    misses = 0
    for result in results:
        within = result["fixed_ber"] <= BER_FACTOR * result["float_ber"] + BER_MARGIN
        misses += not within
        print("%-8s %5.0f %8.2f%% %11.3f %10.2e %10.2e %9.2f%% %8.1f%% %6s" % (
            result["name"], result["snr"], 100 * result["agree"], result["error"],
            result["fixed_ber"], result["float_ber"], 100 * result["saturated"],
            100 * result["flagged"], "met" if within else "MISSED"))

    confident = confident_case(arguments.count, arguments.seed, arguments.confident_n0,
                               arguments.confident_gain)
    confident_ok = (confident["wrong"] == 0 and
                    abs(confident["mean"] - confident["exact_mean"]) <= 0.1 * confident["exact_mean"])
    print()
    diagonal = "I" if arguments.confident_gain == 1.0 else "%g I" % arguments.confident_gain
    print("Confident layers (G = %s, N0 = %g, QPSK), %d bits:"
          % (diagonal, arguments.confident_n0, confident["bits"]))
    print("  %d fixed LLRs of the wrong sign or zero where the exact LLR is 1 or more in size," % confident["wrong"])
    print("  mean |LLR| %.2f fixed and %.2f exact, %d bit errors against the sent bits, %s."
          % (confident["mean"], confident["exact_mean"], confident["errors"], "met" if confident_ok else "MISSED"))
    print()
    print("Limits: fixed BER at most %.1f times the float BER plus %.0e at every point, and on the"
          % (BER_FACTOR, BER_MARGIN))
    print("confident layers no sign error and a mean |LLR| within 10% of the exact one.")
    print("%d of %d points missed the limit." % (misses, len(results)))
    if arguments.check and (misses or not confident_ok):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# llr_edges.py  Directed LLR cases at the rounding and saturation edges
# ---------------------------------------------------------------------------

import argparse
import os
import random
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import epd_model

T_MIN   = -(1 << 17)
T_MAX   = (1 << 17) - 1
G_LIMIT = 1 << 24
WIDE    = 1 << 18
SMALL_G = 1 << 9
STEP    = 1 << 19
HALF    = 1 << 18

NAMES = {0: "QPSK", 1: "16-QAM", 2: "64-QAM", 3: "64-QAM code 3"}

# ---------------------------------------------------------------------------
# Differences that each t gives
# ---------------------------------------------------------------------------

def differences(index, position):
    """Distance differences one - zero of every t, with the t of smallest size for each."""
    t = numpy.arange(T_MIN, T_MAX + 1, dtype=numpy.int64)
    t = t[numpy.lexsort((t, numpy.abs(t)))]
    levels = epd_model.LEVELS[index]
    bits = epd_model.BITS[index]
    dist = [numpy.minimum(((t - level) ** 2 + 4096) >> 13, (1 << 22) - 1) for level in levels]
    one = numpy.min([dist[k] for k in range(len(levels)) if bits[k][position] == "1"], axis=0)
    zero = numpy.min([dist[k] for k in range(len(levels)) if bits[k][position] == "0"], axis=0)
    values, first = numpy.unique(one - zero, return_index=True)
    return values, t[first]


def rounded(x, shift):
    return max(min(epd_model.rnd(x, shift), 127), -127)


# ---------------------------------------------------------------------------
# Search for t and g
# ---------------------------------------------------------------------------

class Table:
    def __init__(self, index, position, rng):
        self.values, self.t = differences(index, position)
        self.rng = rng

    def pick(self, mask):
        choices = numpy.flatnonzero(mask)
        if len(choices) == 0:
            return None
        return int(choices[self.rng.randrange(len(choices))])

    def exact(self, product):
        """t and g with difference times g equal to product."""
        size = abs(product)
        values = numpy.abs(self.values)
        mask = (numpy.sign(self.values) == numpy.sign(product)) & (values > 0)
        mask &= size % numpy.maximum(values, 1) == 0
        g = size // numpy.maximum(values, 1)
        mask &= (g < G_LIMIT) & ((values < WIDE) | (g < SMALL_G))
        choice = self.pick(mask)
        if choice is None:
            return None
        return int(self.t[choice]), int(g[choice])

    def window(self, sign, low, high):
        """t and g with a product of size in [low, high] on the narrow path."""
        values = numpy.abs(self.values)
        g = -(-low // numpy.maximum(values, 1))
        mask = (numpy.sign(self.values) == sign) & (values > 0) & (values < WIDE)
        mask &= (g * values <= high) & (g < G_LIMIT)
        choice = self.pick(mask)
        if choice is None:
            return None
        return int(self.t[choice]), int(g[choice])

    def wide(self, sign, g):
        """t with a difference of 2^18 or more, for a given g."""
        mask = (numpy.sign(self.values) == sign) & (numpy.abs(self.values) >= WIDE)
        choice = self.pick(mask)
        if choice is None:
            return None
        return int(self.t[choice]), g

    def wide_half(self, sign):
        """t and g below 2^9 on the wide path with the product exactly half a step."""
        for g in range(1, SMALL_G):
            values = numpy.abs(self.values)
            mask = (numpy.sign(self.values) == sign) & (values >= WIDE)
            mask &= (values * g) % STEP == HALF
            choice = self.pick(mask)
            if choice is not None:
                return int(self.t[choice]), g
        return None


# ---------------------------------------------------------------------------
# Cases of one bit position
# ---------------------------------------------------------------------------

def position_cases(code, position, rng):
    """(label, t, g, wanted) for the real dimension of one bit position, wanted None when free."""
    table = Table(epd_model.constellation(code), position, rng)
    cases = []
    missing = []

    def add(label, found, wanted, required=True):
        if found is None:
            (missing if required else []).append(label)
            return
        cases.append((label, found[0], found[1], wanted))

    for sign in (1, -1):
        word = "+" if sign > 0 else "-"

        # Odd codes, which no Q6.1 value gives
        for code_size in (1, 3, 5, 63, 65, 125, 127):
            add("odd %s%d" % (word, code_size),
                table.window(sign, code_size * STEP - HALF + 1, code_size * STEP + HALF - 1), sign * code_size)

        # Half steps and their neighbours
        for k in (0, 1, 2, 63, 126, 127, 128):
            for offset in (-1, 0, 1):
                size = (2 * k + 1) * HALF + offset
                label = "%s%d.5 LSB%s" % (word, k, {-1: " less 1", 0: "", 1: " plus 1"}[offset])
                add(label, table.exact(sign * size), rounded(sign * size, 19), required=offset == 0)

        # Saturation
        add("%s128 saturates" % word, table.window(sign, 128 * STEP - HALF + 1, 128 * STEP + HALF - 1),
            sign * 127)
        for bit in range(8, 23):
            add("%s2^%d saturates" % (word, bit),
                table.window(sign, (STEP << bit) - HALF, (STEP << bit) + HALF - 1), sign * 127,
                required=bit <= 15)
        for g in (SMALL_G, 3 * SMALL_G, 1 << 23, G_LIMIT - 1):
            add("%swide g %d saturates" % (word, g), table.wide(sign, g), sign * 127, required=False)
        for g in (1, 2, 255, 256, SMALL_G - 1):
            add("%swide g %d" % (word, g), table.wide(sign, g), None, required=False)
        found = table.wide_half(sign)
        if found is not None:
            add("%swide half step, g %d" % (word, found[1]), found, None)
    return cases, missing


# ---------------------------------------------------------------------------
# Lines
# ---------------------------------------------------------------------------

def main(argv):
    parser = argparse.ArgumentParser(prog="llr_edges.py")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)

    rng = random.Random(arguments.seed)
    lines = []
    missing = []
    odd = 0
    for code in (0, 1, 2, 3):
        for position in range(epd_model.constellation(code) + 1):
            cases, lost = position_cases(code, position, rng)
            missing += ["%s b%d %s" % (NAMES[code], 2 * position, label) for label in lost]
            for label, t_re, g, wanted in cases:
                # The imaginary part mirrors the real one, so b1 takes the other sign
                t = (t_re, T_MAX if t_re == T_MIN else -t_re)
                codes = epd_model.llr(t, g, code)
                value = codes[2 * position]
                if wanted is not None and value != wanted:
                    sys.stderr.write("%s b%d %s: model gives %d, wanted %d\n"
                                     % (NAMES[code], 2 * position, label, value, wanted))
                    return 1
                odd += value % 2 == 1
                fields = epd_model.complex_fields("t", t, 18) + [("g", g, 24), ("modulation", code, 2)]
                fields += [("llr_%d" % p, codes[p], 8) for p in reversed(range(6))]
                lines.append("%s // %s b%d %s, %d" % (epd_model.hexline(fields), NAMES[code], 2 * position,
                                                     label, value))
    if missing:
        for label in missing:
            sys.stderr.write("no case found: %s\n" % label)
        return 1

    with open(arguments.out, "w") as handle:
        handle.write("// generated by tb/unit/llr/llr_edges.py --seed %d\n" % arguments.seed)
        for line in lines:
            handle.write(line + "\n")
    print("%d lines, %d with an odd code at the named bit" % (len(lines), odd))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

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


def clipped(x):
    return 1 if abs(epd_model.rnd(x, 19)) > 127 else 0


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
# Clip marker cases
# ---------------------------------------------------------------------------

# Largest size of a product that rounds to at most 126 codes in either sign
QUIET = 126 * STEP + HALF - 1


class Dimension:
    """Distance differences of every t at each bit position of one dimension."""

    def __init__(self, index, rng):
        t = numpy.arange(T_MIN, T_MAX + 1, dtype=numpy.int64)
        self.t = t[numpy.lexsort((t, numpy.abs(t)))]
        levels = epd_model.LEVELS[index]
        bits = epd_model.BITS[index]
        dist = [numpy.minimum(((self.t - level) ** 2 + 4096) >> 13, (1 << 22) - 1) for level in levels]
        self.diff = []
        for position in range(len(bits[0])):
            one = numpy.min([dist[k] for k in range(len(levels)) if bits[k][position] == "1"], axis=0)
            zero = numpy.min([dist[k] for k in range(len(levels)) if bits[k][position] == "0"], axis=0)
            self.diff.append(one - zero)
        self.size = numpy.abs(numpy.array(self.diff))
        largest = numpy.max(self.size, axis=0)
        self.quiet_index = int(numpy.argmin(largest))
        self.quiet_size = int(largest[self.quiet_index])
        self.rng = rng

    def find(self, position, sign, low, high, alone, exact=False):
        """t and g with diff g of size in [low, high] at one position, others quiet when alone."""
        value = self.diff[position]
        size = self.size[position]
        mask = (numpy.sign(value) == sign) & (size > 0) & (size < WIDE)
        g = -(-low // numpy.maximum(size, 1))
        mask &= (g * size <= high) & (g < G_LIMIT)
        if exact:
            mask &= low % numpy.maximum(size, 1) == 0
        if alone:
            others = [self.size[other] for other in range(len(self.diff)) if other != position]
            louder = numpy.max(others, axis=0) if others else numpy.zeros_like(size)
            mask &= g * numpy.maximum(louder, self.quiet_size) <= QUIET
        choices = numpy.flatnonzero(mask)
        if len(choices) == 0:
            return None
        choice = int(choices[self.rng.randrange(len(choices))])
        return int(self.t[choice]), int(g[choice])


def clip_cases(code, rng):
    """(label, t, g, field, wanted code, wanted marker) at the clip boundary of every field."""
    dimension = Dimension(epd_model.constellation(code), rng)
    quiet_t = int(dimension.t[dimension.quiet_index])
    cases = []
    missing = []
    for field in range(2 * len(dimension.diff)):
        position = field // 2
        for sign in (1, -1):
            word = "+" if sign > 0 else "-"
            points = [("%s127" % word, 127 * STEP - HALF + 1, 127 * STEP + HALF - 1, sign * 127, 0, False, True),
                      ("%s128" % word, 128 * STEP - HALF + 1, 128 * STEP + HALF - 1, sign * 127, 1, False, True)]
            if position == 0:
                for offset in (-1, 0, 1):
                    size = 255 * HALF + offset
                    label = "%s127.5 LSB%s" % (word, {-1: " less 1", 0: "", 1: " plus 1"}[offset])
                    points.append((label, size, size, rounded(sign * size, 19), clipped(sign * size), True,
                                   offset == 0))

            # The sign bit clips alone in either sign, and an inner bit only
            # when its difference is positive. A b4 or b5 difference is at most
            # a third of b2's, so those fields never clip alone.
            alone_required = position == 0 or (position == 1 and sign > 0)
            for label, low, high, wanted, marker, exact, required in points:
                found = dimension.find(position, sign, low, high, True, exact)
                alone = found is not None
                if found is None and not alone_required:
                    found = dimension.find(position, sign, low, high, False, exact)
                if found is None:
                    if required:
                        missing.append("b%d clip %s" % (field, label))
                    continue
                t_field, g = found
                t = (t_field, quiet_t) if field % 2 == 0 else (quiet_t, t_field)
                if alone:
                    label = "clip %s alone, product cycle %d" % (label, position)
                    cases.append((label, t, g, field, wanted, marker))
                else:
                    label = "clip %s with another field clipping" % label
                    cases.append((label, t, g, field, wanted, None))
    return cases, missing


# ---------------------------------------------------------------------------
# Lines
# ---------------------------------------------------------------------------

def line(t, g, code, field, label):
    codes = epd_model.llr(t, g, code)
    return "%s // %s b%d %s, %d, clip %d" % (epd_model.hexline(epd_model.llr_line_fields(t, g, code)),
                                            NAMES[code], field, label, codes[field],
                                            epd_model.llr_clip(t, g, code))


def main(argv):
    parser = argparse.ArgumentParser(prog="llr_edges.py")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)

    # The clip cases draw from a generator of their own, so the format cases keep their values
    rng = random.Random(arguments.seed)
    clip_rng = random.Random("clip %d" % arguments.seed)
    lines = []
    missing = []
    odd = 0
    alone = 0
    marked = 0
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
                lines.append(line(t, g, code, 2 * position, label))

        cases, lost = clip_cases(code, clip_rng)
        missing += ["%s %s" % (NAMES[code], label) for label in lost]
        for label, t, g, field, wanted, marker in cases:
            codes = epd_model.llr(t, g, code)
            clip = epd_model.llr_clip(t, g, code)
            if codes[field] != wanted or (marker is not None and clip != marker):
                sys.stderr.write("%s b%d %s: model gives %d and marker %d, wanted %d and marker %s\n"
                                 % (NAMES[code], field, label, codes[field], clip, wanted, marker))
                return 1
            alone += marker is not None
            marked += clip
            lines.append(line(t, g, code, field, label))
    if missing:
        for label in missing:
            sys.stderr.write("no case found: %s\n" % label)
        return 1

    with open(arguments.out, "w") as handle:
        handle.write("// generated by tb/unit/llr/llr_edges.py --seed %d\n" % arguments.seed)
        for text in lines:
            handle.write(text + "\n")
    print("%d lines, %d with an odd code at the named bit, %d clip cases with the named field alone, "
          "%d lines with the marker set" % (len(lines), odd, alone, marked))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

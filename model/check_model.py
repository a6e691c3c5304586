#!/usr/bin/env python3
# Reference model self-check

import cmath
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import spg_model as spg

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def make_chips(codes, antennas, value):
    return [[[value(a, i, c) for c in range(spg.CHIPS)] for i in range(codes)] for a in range(antennas)]


def random_chips(rng, codes, antennas, low, high):
    return make_chips(codes, antennas, lambda a, i, c: (rng.randint(low, high), rng.randint(low, high)))


def entries_by_key(entries):
    return {(k, e): spg.unpack_entry(data) for k, e, data in entries}


# Twiddle and fold

@check
def twiddle_table():
    table = spg.twiddle_table()
    expect(len(table) == spg.BINS, f"{len(table)} twiddles")
    expect(table[0] == (1024, 0) and table[8] == (0, -1024), f"w(0)={table[0]} w(8)={table[8]}")
    expect(table[16] == (-1024, 0) and table[24] == (0, 1024), f"w(16)={table[16]} w(24)={table[24]}")
    expect(table[4] == (724, -724), f"w(4)={table[4]}")
    for k, (wr, wi) in enumerate(table):
        expect(-1024 <= wr <= 1024 and -1024 <= wi <= 1024, f"w({k})={wr, wi} out of range")

        # confirm no value sits near a rounding tie
        angle = 2 * math.pi * k / spg.BINS
        for exact in (1024 * math.cos(angle), -1024 * math.sin(angle)):
            expect(abs(abs(exact - int(exact)) - 0.5) > 1e-3, f"w({k}) part {exact} near a tie")
    return "32 entries, 1024 at k=0, range -1024 to 1024, no ties"


@check
def fold_rounding():
    zero = (0, 0)

    # take half values upward
    expect(spg.fold((1, -1), zero, 0) == (1, 0), f"(1-j)/2 gave {spg.fold((1, -1), zero, 0)}")
    expect(spg.fold((3, -3), zero, 0) == (2, -1), f"(3-3j)/2 gave {spg.fold((3, -3), zero, 0)}")

    # apply the twiddle of bin 8, w = -j
    expect(spg.fold(zero, (100, 40), 8) == (20, -50), f"-j(100+40j)/2 gave {spg.fold(zero, (100, 40), 8)}")
    return "ties go upward, w(8) = -j"


@check
def scale_rounding():
    cases = [(5, 0, 5), (3, 1, 2), (-3, 1, -1), (-1, 1, 0), (1535, 10, 1), (1536, 10, 2), (-1537, 10, -2),
             (32768, 0, 32767), (-32769, 0, -32768), (1 << 26, 10, 32767), (-(1 << 26), 11, -32768)]
    for acc, shift, want in cases:
        expect(spg.scale(acc, shift) == want, f"acc {acc} SHIFT {shift} gave {spg.scale(acc, shift)}, want {want}")
    return "half LSB upward, limited to -32768 and 32767"


@check
def conjugation_case():
    chips = make_chips(2, 1, lambda a, i, c: (0, 0))
    chips[0][0][0] = (1, 0)
    chips[0][1][0] = (0, 1)
    entries = spg.burst(chips, 2, 1, 0)
    expect(len(entries) == 3 * spg.BINS, f"{len(entries)} entries")
    for k, e, data in entries:
        want = {0: (1, 0), 1: (0, -1), 2: (1, 0)}[e]
        expect(spg.unpack_entry(data) == want, f"bin {k} entry {e} is {spg.unpack_entry(data)}, want {want}")
    expect(entries[1][2] == 0xFFFF0000, f"entry (1,0) word {entries[1][2]:08x}")
    return "entry (1,0) is -j and (0,0), (1,1) are 1 in all 32 bins"


# Floating-point comparison

def float_fold(x0, x1, k):
    return (complex(*x0) + cmath.exp(-2j * cmath.pi * k / spg.BINS) * complex(*x1)) / 2


# The fold is within 0.5 of rounding plus 0.25 of twiddle quantization on each part.
FOLD_BOUND = 0.75


@check
def float_comparison():
    rng = random.Random(101)
    configs = [(16, 8, 10), (16, 8, 12), (8, 2, 6), (5, 3, 4), (1, 1, 0), (16, 1, 7), (3, 8, 15), (12, 4, 8)]
    worst_fold = 0.0
    worst_ratio = 0.0
    compared = 0
    for codes, antennas, shift in configs:
        config_error = 0.0
        config_ratio = 0.0

        # keep the inputs where the fold cannot saturate
        chips = random_chips(rng, codes, antennas, -400, 399)
        entries = entries_by_key(spg.burst(chips, codes, antennas, shift))
        rows = spg.PHASES * antennas
        for k in range(spg.BINS):
            real, imag = spg.fold_bin(chips, codes, antennas, k)
            folded = []
            for i in range(codes):
                code_values = []
                for a in range(antennas):
                    for n in range(spg.PHASES):
                        y = float_fold(chips[a][i][n], chips[a][i][n + spg.PHASES], k)
                        row = a * spg.PHASES + n
                        error = max(abs(real[i][row] - y.real), abs(imag[i][row] - y.imag))
                        expect(error <= FOLD_BOUND, f"fold bin {k} code {i} row {row} off by {error:.3f}")
                        worst_fold = max(worst_fold, error)
                        code_values.append(y)
                folded.append(code_values)

            for i in range(codes):
                for j in range(i + 1):
                    acc = sum(yi.conjugate() * yj for yi, yj in zip(folded[i], folded[j]))
                    magnitude = sum(abs(y.real) + abs(y.imag) for y in folded[i] + folded[j])
                    bound = (FOLD_BOUND * magnitude + 2 * FOLD_BOUND ** 2 * rows) / 2 ** shift + 0.5 + 1e-6
                    got = entries[(k, spg.entry_index(i, j))]
                    for part, exact in zip(got, (acc.real, acc.imag)):
                        want = min(max(exact / 2 ** shift, spg.ENTRY_MIN), spg.ENTRY_MAX)
                        error = abs(part - want)
                        expect(error <= bound, f"K={codes} A={antennas} s={shift} bin {k} entry ({i},{j}): "
                                               f"{part} against {want:.2f}, bound {bound:.2f}")
                        config_error = max(config_error, error)
                        config_ratio = max(config_ratio, error / bound)
                        compared += 1
        print(f"  K={codes} A={antennas} SHIFT={shift}: largest error {config_error:.2f} LSB, "
              f"{config_ratio:.2f} of its bound", flush=True)
        worst_ratio = max(worst_ratio, config_ratio)
    return (f"{compared} parts, fold within {worst_fold:.3f} of the exact value (bound {FOLD_BOUND}), "
            f"entries within {worst_ratio:.2f} of their bound")


# Hermitian symmetry

@check
def diagonal_is_real():
    rng = random.Random(102)
    chips = random_chips(rng, 16, 8, spg.CHIP_MIN, spg.CHIP_MAX)
    entries = entries_by_key(spg.burst(chips, 16, 8, 10))
    for k in range(spg.BINS):
        for i in range(16):
            vr, vi = entries[(k, spg.entry_index(i, i))]
            expect(vi == 0, f"bin {k} diagonal {i} has Q={vi}")
            expect(vr >= 0, f"bin {k} diagonal {i} has I={vr}")
    return "Q is 0 and I is not negative on 512 diagonal entries"


@check
def code_swap_conjugates():
    rng = random.Random(103)
    codes = 4
    chips = random_chips(rng, codes, 1, -20, 19)
    swapped = [[response[codes - 1 - i] for i in range(codes)] for response in chips]
    entries = entries_by_key(spg.burst(chips, codes, 1, 0))
    mirror = entries_by_key(spg.burst(swapped, codes, 1, 0))
    for k in range(spg.BINS):
        for i in range(codes):
            for j in range(i):
                vr, vi = entries[(k, spg.entry_index(i, j))]
                mr, mi = mirror[(k, spg.entry_index(codes - 1 - j, codes - 1 - i))]
                expect((mr, mi) == (vr, -vi), f"bin {k} ({i},{j}) is {vr, vi}, mirror {mr, mi}")
    return "reversing the codes conjugates every off-diagonal entry"


# Saturation

@check
def fold_saturation():
    extremes = [(r, q) for r in (spg.CHIP_MIN, spg.CHIP_MAX) for q in (spg.CHIP_MIN, spg.CHIP_MAX)]
    high = low = 0
    for k in range(spg.BINS):
        for x0 in extremes:
            for x1 in extremes:
                raw = spg.fold_unsaturated(x0, x1, k)
                folded = spg.fold(x0, x1, k)
                for raw_part, part in zip(raw, folded):
                    expect(part == min(max(raw_part, spg.CHIP_MIN), spg.CHIP_MAX), f"bin {k} {x0} {x1}")
                    high += raw_part > spg.CHIP_MAX
                    low += raw_part < spg.CHIP_MIN
    expect(spg.fold((511, 511), (511, 511), 4) == (511, 256), f"{spg.fold((511, 511), (511, 511), 4)}")
    expect(spg.fold((-512, -512), (-512, -512), 4) == (-512, -256), f"{spg.fold((-512, -512), (-512, -512), 4)}")
    expect(high and low, f"{high} high, {low} low")
    return f"{high} parts limited to 511 and {low} to -512 over all bins and extreme pairs"


@check
def output_saturation():
    def chips_for(second):
        chips = make_chips(2, 8, lambda a, i, c: (511, 511))
        for a in range(8):
            chips[a][1] = [second] * spg.CHIPS
        return chips

    # make code 1 the negative, then j times code 0
    negative = entries_by_key(spg.burst(chips_for((-512, -512)), 2, 8, 0))
    rotated = entries_by_key(spg.burst(chips_for((-511, 511)), 2, 8, 0))
    expect(negative[(0, 0)] == (32767, 0), f"bin 0 (0,0) is {negative[(0, 0)]}")
    expect(negative[(0, 1)][0] == -32768, f"bin 0 (1,0) is {negative[(0, 1)]}")
    expect(rotated[(0, 1)][1] == -32768, f"bin 0 (1,0) is {rotated[(0, 1)]}")

    # check the worst-case accumulator against its 28 bits
    real, imag = spg.fold_bin(chips_for((-512, -512)), 2, 8, 0)
    largest = max(abs(part) for i in range(2) for j in range(i + 1)
                  for part in spg.accumulate(real[i], imag[i], real[j], imag[j]))
    expect(largest < 1 << (spg.ACC_BITS - 1), f"accumulator reached {largest}")
    return f"I reaches 32767 and -32768, Q reaches -32768, largest accumulator {largest} < 2^27"


# Entry count, order and link formats

@check
def entry_order():
    rng = random.Random(104)
    for codes in range(1, spg.MAX_CODES + 1):
        chips = random_chips(rng, codes, 1, spg.CHIP_MIN, spg.CHIP_MAX)
        entries = spg.burst(chips, codes, 1, 8)
        count = spg.entry_count(codes)
        expect(count == codes * (codes + 1) // 2, f"K={codes} count {count}")
        expect(len(entries) == spg.BINS * count, f"K={codes} has {len(entries)} entries")
        order = [(k, e) for k, e, _ in entries]
        expect(order == [(k, e) for k in range(spg.BINS) for e in range(count)], f"K={codes} order")
        indices = [spg.entry_index(i, j) for i in range(codes) for j in range(i + 1)]
        expect(indices == list(range(count)), f"K={codes} index map {indices}")
    expect(spg.entry_index(15, 15) == 135, "e(15,15)")
    return "K(K+1)/2 entries a bin, bins 0 to 31 and e = 0 to E-1 in order, for K = 1 to 16"


@check
def response_beats():
    rng = random.Random(105)
    for codes, antennas in [(1, 1), (16, 8), (5, 3)]:
        chips = random_chips(rng, codes, antennas, spg.CHIP_MIN, spg.CHIP_MAX)
        result = spg.beats(chips, codes, antennas)
        expect(len(result) == 16 * codes * antennas, f"K={codes} A={antennas} {len(result)} beats")
        expect([last for last, _ in result].count(1) == 1 and result[-1][0] == 1, "resp_last placement")
        for number, (_, data) in enumerate(result):
            response = chips[number // (16 * codes)][number // 16 % codes]
            b = number % 16
            expect(data < 1 << 40, f"beat {number} wider than 40 bits")
            expect(spg.chip_from_word(data) == response[2 * b], f"beat {number} low chip")
            expect(spg.chip_from_word(data >> 20) == response[2 * b + 1], f"beat {number} high chip")

    # place I low and Q high within a chip
    chips = make_chips(1, 1, lambda a, i, c: (0, 0))
    chips[0][0][0] = (1, -1)
    chips[0][0][1] = (-512, 5)
    expect(spg.beats(chips, 1, 1)[0] == (0, 0x1600 << 20 | 0xFFC01), f"{spg.beats(chips, 1, 1)[0][1]:010x}")
    return "16 K A beats, resp_last on the last only, chip 2b low and 2b+1 high, I in [9:0]"


@check
def config_word():
    expect(spg.config_word(16, 8, 10) == 0xA7F, f"defaults {spg.config_word(16, 8, 10):03x}")
    expect(spg.config_word(1, 1, 0) == 0x000, f"minimum {spg.config_word(1, 1, 0):03x}")
    expect(spg.config_word(5, 3, 4) == 0x424, f"K=5 A=3 s=4 {spg.config_word(5, 3, 4):03x}")
    for bad in [(0, 1, 0), (17, 1, 0), (1, 9, 0), (1, 1, 16)]:
        try:
            spg.config_word(*bad)
        except ValueError:
            continue
        raise AssertionError(f"{bad} accepted")
    return "defaults give a7f, illegal counts are refused"


@check
def chip_range():
    chips = make_chips(1, 1, lambda a, i, c: (0, 0))
    chips[0][0][5] = (512, 0)
    try:
        spg.burst(chips, 1, 1, 0)
    except ValueError:
        return "a chip outside -512 to 511 is refused"
    raise AssertionError("chip 512 accepted")


def main():
    passed = failed = 0
    for function in CHECKS:
        name = function.__name__.replace("_", " ")
        print(f"check {name}", flush=True)
        start = time.time()
        try:
            detail = function()
        except AssertionError as error:
            failed += 1
            print(f"  FAIL: {error}")
            continue
        passed += 1
        print(f"  pass ({time.time() - start:.2f} s): {detail}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

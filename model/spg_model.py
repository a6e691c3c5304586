# colobus_spg reference model

import math
from operator import mul

BINS = 32
CHIPS = 32
PHASES = 16
BEATS_PER_RESPONSE = 16
MAX_CODES = 16
MAX_ANTENNAS = 8
MAX_SHIFT = 15

CHIP_MIN, CHIP_MAX = -512, 511
ENTRY_MIN, ENTRY_MAX = -32768, 32767
ACC_BITS = 28


def sat10(value):
    return max(CHIP_MIN, min(CHIP_MAX, value))


def sat16(value):
    return max(ENTRY_MIN, min(ENTRY_MAX, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Twiddle

def twiddle(k):
    angle = 2 * math.pi * k / BINS
    return round(1024 * math.cos(angle)), round(-1024 * math.sin(angle))


def twiddle_table():
    return [twiddle(k) for k in range(BINS)]


TWIDDLE = twiddle_table()


# Fold

def fold_unsaturated(x0, x1, k):
    wr, wi = TWIDDLE[k]
    pr = wr * x1[0] - wi * x1[1]
    pi = wr * x1[1] + wi * x1[0]
    return (1024 * x0[0] + pr + 1024) >> 11, (1024 * x0[1] + pi + 1024) >> 11


def fold(x0, x1, k):
    yr, yi = fold_unsaturated(x0, x1, k)
    return sat10(yr), sat10(yi)


def fold_bin(chips, codes, antennas, k):
    """Folded rows of bin k: per code, the real and imaginary parts over (a, n)."""
    real = []
    imag = []
    for i in range(codes):
        code_real = []
        code_imag = []
        for a in range(antennas):
            response = chips[a][i]
            for n in range(PHASES):
                yr, yi = fold(response[n], response[n + PHASES], k)
                code_real.append(yr)
                code_imag.append(yi)
        real.append(code_real)
        imag.append(code_imag)
    return real, imag


# Accumulate and scale

def accumulate(real_i, imag_i, real_j, imag_j):
    """Sum of conj(y(i)) y(j) over the rows of one bin."""
    accr = sum(map(mul, real_i, real_j)) + sum(map(mul, imag_i, imag_j))
    acci = sum(map(mul, real_i, imag_j)) - sum(map(mul, imag_i, real_j))
    return accr, acci


def scale(acc, shift):
    rounding = 1 << (shift - 1) if shift else 0
    return sat16((acc + rounding) >> shift)


def entry_index(i, j):
    return i * (i + 1) // 2 + j


def entry_count(codes):
    return codes * (codes + 1) // 2


def pack_entry(vr, vi):
    return (to_unsigned(vi, 16) << 16) | to_unsigned(vr, 16)


def unpack_entry(data32):
    return to_signed(data32, 16), to_signed(data32 >> 16, 16)


# Configuration

def check_config(codes, antennas, shift):
    if not 1 <= codes <= MAX_CODES:
        raise ValueError(f"code count {codes} outside 1 to {MAX_CODES}")
    if not 1 <= antennas <= MAX_ANTENNAS:
        raise ValueError(f"antenna count {antennas} outside 1 to {MAX_ANTENNAS}")
    if not 0 <= shift <= MAX_SHIFT:
        raise ValueError(f"shift {shift} outside 0 to {MAX_SHIFT}")


def config_word(codes, antennas, shift):
    """Ring segment bits [11:0], reserved bit 7 at 0."""
    check_config(codes, antennas, shift)
    return (codes - 1) | ((antennas - 1) << 4) | (shift << 8)


def check_chips(chips, codes, antennas):
    for a in range(antennas):
        for i in range(codes):
            response = chips[a][i]
            if len(response) != CHIPS:
                raise ValueError(f"response a={a} i={i} has {len(response)} chips")
            for c, (hr, hi) in enumerate(response):
                if not (CHIP_MIN <= hr <= CHIP_MAX and CHIP_MIN <= hi <= CHIP_MAX):
                    raise ValueError(f"chip a={a} i={i} c={c} out of range: ({hr}, {hi})")


# Solver entries

def burst(chips, codes, antennas, shift):
    """Solver entries (bin, index, data32) of one burst, in link order."""
    check_config(codes, antennas, shift)
    check_chips(chips, codes, antennas)
    entries = []
    for k in range(BINS):
        real, imag = fold_bin(chips, codes, antennas, k)
        for i in range(codes):
            for j in range(i + 1):
                accr, acci = accumulate(real[i], imag[i], real[j], imag[j])
                entries.append((k, entry_index(i, j), pack_entry(scale(accr, shift), scale(acci, shift))))
    return entries


# Response beats

def chip_word(chip):
    return to_unsigned(chip[0], 10) | (to_unsigned(chip[1], 10) << 10)


def chip_from_word(word):
    return to_signed(word, 10), to_signed(word >> 10, 10)


def beats(chips, codes, antennas):
    """Response beats (last, data40) of one well-formed burst, antenna outermost."""
    check_chips(chips, codes, antennas)
    result = []
    for a in range(antennas):
        for i in range(codes):
            response = chips[a][i]
            for b in range(BEATS_PER_RESPONSE):
                data = chip_word(response[2 * b]) | (chip_word(response[2 * b + 1]) << 20)
                last = int(a == antennas - 1 and i == codes - 1 and b == BEATS_PER_RESPONSE - 1)
                result.append((last, data))
    return result

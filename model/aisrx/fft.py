"""Radix-4 datapath and the 256-point forward FFT, bit-exact with aisrx_radix4 and aisrx_fft.

Complex values are (re, im) tuples of Python ints. Words in memory hold 16-bit
two's complement parts. The datapath rounds twice per operand:

* product: p = (a * c + 2^13) >> 14, c a Q14 coefficient (16384 = 1.0), not
  saturated (19 bits),
* butterfly: y = sat16((sum of four rotated products + 2^(s-1)) >> s), s = 2 in
  the FFT and 1 in the lanes.

The FFT input is a ring sample scaled by 2^7, so with four stages of >> 2 the
spectrum is X(k) / 2 in ring LSBs.
"""

import math

COEF_SHIFT = 14
ONE = 1 << COEF_SHIFT
INPUT_SHIFT = 7
POINTS = 256


def sat16(value):
    return max(-32768, min(32767, value))


def twiddle_table():
    """W^e = exp(-j 2 pi e / 256) for e = 0..63 in Q14, the ROM of aisrx_radix4."""
    table = []
    for e in range(64):
        angle = 2.0 * math.pi * e / POINTS
        table.append((int(round(ONE * math.cos(angle))), int(round(-ONE * math.sin(angle)))))
    return table


TWIDDLES = twiddle_table()


def rotate(value, quarter, inverse=False):
    # multiply by (-j)^quarter, or by (+j)^quarter for the inverse transform
    re, im = value
    quarter &= 3
    if inverse and quarter & 1:
        quarter ^= 2
    if quarter == 0:
        return (re, im)
    if quarter == 1:
        return (im, -re)
    if quarter == 2:
        return (-re, -im)
    return (-im, re)


def twiddle(exponent):
    return rotate(TWIDDLES[exponent & 63], exponent >> 6)


def multiply(a, c, conjugate=False):
    ar, ai = a
    cr, ci = c
    if conjugate:
        re = ar * cr + ai * ci
        im = ai * cr - ar * ci
    else:
        re = ar * cr - ai * ci
        im = ai * cr + ar * ci
    half = 1 << (COEF_SHIFT - 1)
    return ((re + half) >> COEF_SHIFT, (im + half) >> COEF_SHIFT)


def butterfly(products, inverse=False, shift=2):
    out = []
    for p in range(4):
        re = 1 << (shift - 1)
        im = 1 << (shift - 1)
        for q in range(4):
            r = rotate(products[q], p * q, inverse)
            re += r[0]
            im += r[1]
        out.append((sat16(re >> shift), sat16(im >> shift)))
    return out


def digit_reverse(index, digits):
    result = 0
    for _ in range(digits):
        result = (result << 2) | (index & 3)
        index >>= 2
    return result


def stage_groups(stage, points):
    """(positions, exponents) of every butterfly of a DIT stage with span 4^stage."""
    span = 4 ** stage
    step = 64 // span
    groups = []
    for g in range(points // 4):
        base = (g // span) * 4 * span + g % span
        positions = [base + q * span for q in range(4)]
        exponents = [q * (g % span) * step for q in range(4)]
        groups.append((positions, exponents))
    return groups


def fft256(samples):
    """samples: 256 (I, Q) ring values (-127..127) from the block start. Returns X(k) / 2, k = 0..255."""
    memory = [None] * POINTS
    for g in range(64):
        ops = []
        for q in range(4):
            i, qv = samples[digit_reverse(4 * g + q, 4)]
            ops.append(multiply((i << INPUT_SHIFT, qv << INPUT_SHIFT), (ONE, 0)))
        for q, y in enumerate(butterfly(ops)):
            memory[4 * g + q] = y
    for stage in range(1, 4):
        for positions, exponents in stage_groups(stage, POINTS):
            ops = [multiply(memory[p], twiddle(e)) for p, e in zip(positions, exponents)]
            for p, y in zip(positions, butterfly(ops)):
                memory[p] = y
    return memory


def pack(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def unpack(word):
    re = word & 0xFFFF
    im = (word >> 16) & 0xFFFF
    return (re - 0x10000 if re & 0x8000 else re, im - 0x10000 if im & 0x8000 else im)

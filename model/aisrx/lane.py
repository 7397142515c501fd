"""Correlation lane, bit-exact with aisrx_lane.

A job (stream s, hypothesis index i = h + 13) multiplies the 64 bins X((k + 2h) mod 256),
k = -32..31, by the conjugate of each reference sub-spectrum (product >> 14) and runs
four 64-point inverse transforms in the scratch, with >> 1 after each radix-4 stage.
c_j(m) is then the correlation of sub-segment j at lag 4m samples, times about
(reference scale) / 1024.

Combining works on sat12(c_j(m) >> 2). The value at a half lag m + 1/2 is the four-tap
interpolation sat12((9 (c(m) + c(m+1)) - c(m-1) - c(m+2) + 8) >> 4) of these 12-bit
values, with c(-1) = c(63) because the transform is circular. We do not interpolate
linearly, because |(a + b) / 2| never exceeds max(|a|, |b|) and a burst at a half lag
would then be reported at a full lag.

With P0 = c0 c1*, P1 = c1 c2*, Q0 = c2 c3* at one lag and Q1(L) = c2(L + 2) c3*(L):

    A0(L) = P0(L) + P1(L) + Q0(L)               polarity 0
    A1(L) = P0(L + 2) + P1(L + 2) + Q1(L)       polarity 1

metric = (max(|Re A|, |Im A|) + (min(|Re A|, |Im A|) >> 1)) >> 4, which is |A| / 16
within 12%. |A| < 3 * 2^23, so the metric stays below 2^22. The peak is the largest
metric over L = 0, 0.5, .. 31.5 and both polarities, ties to the lowest (polarity, 2L).
The second candidate word holds A at the peak as {Im A >> 10, Re A >> 10}.
"""

from aisrx import fft

CENTER = 13
LAGS = 32
COMBINE_SHIFT = 2
METRIC_SHIFT = 4
PHASE_SHIFT = 10
STAGE_SHIFT = 1
COMBINE_MAX = 2047


def products(spectrum, ref_words, index):
    """Scratch contents after the first stage's multiplier: 4 x 64 products in bin order."""
    h = index - CENTER
    out = []
    for j in range(4):
        block = []
        for k in range(64):
            signed_k = k if k < 32 else k - 64
            x = spectrum[(signed_k + 2 * h) % 256]
            r = fft.unpack(ref_words[64 * j + k])
            block.append(fft.multiply(x, r, conjugate=True))
        out.append(block)
    return out


def correlations(spectrum, ref_words, index):
    """c_j(m), j = 0..3, m = 0..63, as the scratch holds them after the third stage."""
    prods = products(spectrum, ref_words, index)
    scratch = [None] * 256
    for j in range(4):
        for g in range(16):
            ops = [prods[j][fft.digit_reverse(4 * g + q, 3)] for q in range(4)]
            for q, y in enumerate(fft.butterfly(ops, inverse=True, shift=STAGE_SHIFT)):
                scratch[64 * j + 4 * g + q] = y
    for stage in (1, 2):
        for j in range(4):
            for positions, exponents in fft.stage_groups(stage, 64):
                ops = []
                for p, e in zip(positions, exponents):
                    ops.append(fft.multiply(scratch[64 * j + p], fft.twiddle(e), conjugate=True))
                for p, y in zip(positions, fft.butterfly(ops, inverse=True, shift=STAGE_SHIFT)):
                    scratch[64 * j + p] = y
    return [[scratch[64 * j + m] for m in range(64)] for j in range(4)]


def conj_product(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def add(*values):
    return (sum(v[0] for v in values), sum(v[1] for v in values))


def metric(value):
    big = max(abs(value[0]), abs(value[1]))
    small = min(abs(value[0]), abs(value[1]))
    return (big + (small >> 1)) >> METRIC_SHIFT


def reduce(value):
    return max(-COMBINE_MAX - 1, min(COMBINE_MAX, value >> COMBINE_SHIFT))


def interpolate(a, b, c, d):
    return max(-COMBINE_MAX - 1, min(COMBINE_MAX, (9 * (b + c) - a - d + 8) >> 4))


def combine(c):
    """All 128 points: dict (polarity, lag_half) -> (metric, A)."""
    reduced = [[(reduce(v[0]), reduce(v[1])) for v in row] for row in c]

    def at(j, lag_half):
        m = lag_half >> 1
        if lag_half & 1:
            a = reduced[j][(m - 1) & 63]
            b = reduced[j][m]
            c_ = reduced[j][m + 1]
            d = reduced[j][m + 2]
            return (interpolate(a[0], b[0], c_[0], d[0]), interpolate(a[1], b[1], c_[1], d[1]))
        return reduced[j][m]

    points = {}
    for lag_half in range(2 * LAGS):
        p0 = conj_product(at(0, lag_half), at(1, lag_half))
        p1 = conj_product(at(1, lag_half), at(2, lag_half))
        q0 = conj_product(at(2, lag_half), at(3, lag_half))
        a0 = add(p0, p1, q0)
        later = lag_half + 4
        p0 = conj_product(at(0, later), at(1, later))
        p1 = conj_product(at(1, later), at(2, later))
        q1 = conj_product(at(2, later), at(3, lag_half))
        a1 = add(p0, p1, q1)
        points[(0, lag_half)] = (metric(a0), a0)
        points[(1, lag_half)] = (metric(a1), a1)
    return points


def lane_job(spectrum, ref_words, index, threshold):
    """Returns the two candidate words (table word i and word 32 + i)."""
    points = combine(correlations(spectrum, ref_words, index))
    best_key = None
    best_metric = -1
    for key in sorted(points):
        if points[key][0] > best_metric:
            best_metric = points[key][0]
            best_key = key
    polarity, lag_half = best_key
    value = points[best_key][1]
    valid = 1 if best_metric >= threshold else 0
    word = (valid << 31) | (polarity << 30) | (lag_half << 24) | best_metric
    phase = fft.pack((value[0] >> PHASE_SHIFT, value[1] >> PHASE_SHIFT))
    return word, phase

"""Canceller model, bit-exact with rtl/aisrx_canceller.sv.

locate(ring, burst, gain_hist, gain_delay) -> (time, step)
estimate(ring, burst, gain_hist, gain_delay) -> (amplitude_i, amplitude_q, mantissa)
cancel(ring_words, burst, gain_hist, gain_delay) -> new ring_words (only burst["stream"] changes)

The burst is re-modulated from its NRZI levels with unit amplitude: the GMSK phase is the sum of a
phase-pulse table over the three symbols around each sample plus pi/2 for every symbol before them, and
the carrier adds step * m. The complex amplitude is the correlation of the ring with that unit burst
over its samples 96 to 607, from the end of the training sequence, each 128-sample gain segment referred
to the gain at the burst's start, in 1/16 ring LSB and saturated at +-8191 a component.
Before the subtraction the burst is located: of the starts one sample either side of the decoder's and
its own, the one with the most correlated power is kept, and the turn between the correlations over
samples 96..351 and 352..607 corrects the carrier. The burst is then subtracted from the ring with each
segment scaled back by its own gain.
"""

import math

from .cordic import cordic_angle

# Quarter sine wave, 256 full scale
QUARTER = [int(math.floor(256.0 * math.sin(2.0 * math.pi * r / 128.0) + 0.5)) for r in range(33)]

# GMSK BT 0.4 phase pulse at sample offsets -4..7 from the symbol start, 16384 = pi/2
PHASE_PULSE = [2, 22, 156, 706, 2163, 4780, 8192, 11604, 14221, 15678, 16228, 16362]

# The estimate leaves out the training sequence (24 symbols), whose spectral lines every 2,400 Hz fall on
# those of another burst's training at a multiple of 2,400 Hz away.
ESTIMATE_START = 96
ESTIMATE_SAMPLES = 512

# Refinement terms: p saturates at +-1023 (1/4 ring LSB), the power at 65535, the correction at 2^24 - 1
P_LIMIT = 1023
XX_LIMIT = 65535
CORRECTION_LIMIT = (1 << 24) - 1


def sine(index):
    quadrant = (index >> 5) & 3
    r = index & 31
    value = QUARTER[r] if quadrant in (0, 2) else QUARTER[32 - r]
    return -value if quadrant >= 2 else value


def cosine(index):
    return sine((index + 32) & 127)


def phase_index(phase):
    return ((phase + 256) >> 9) & 127


def rotate(value, quarter_turns):
    i, q = value
    turns = quarter_turns & 3
    if turns == 0:
        return (i, q)
    if turns == 1:
        return (-q, i)
    if turns == 2:
        return (-i, -q)
    return (q, -i)


def magnitude(i, q):
    big = max(abs(i), abs(q))
    small = min(abs(i), abs(q))
    return max(big, big - (big >> 3) + (small >> 1))


def byte(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def sample(ring, n):
    word = ring[(n & 1023) >> 1]
    half = (word >> 16) if n & 1 else word
    return (byte(half), byte(half >> 8))


def gain_at(gain_hist, stream, gain_delay, n):
    slot = (((n - gain_delay) & 0xFFFFFFFF) >> 7) & 15
    return (gain_hist >> ((stream * 16 + slot) * 4)) & 15


def gain_shift(gain_hist, stream, gain_delay, n, start_gain):
    difference = gain_at(gain_hist, stream, gain_delay, n) - start_gain
    return max(-7, min(7, difference))


def unit_burst(burst, m):
    """Unit burst at sample m of the burst (256 full scale)."""
    levels = burst["levels"]
    symbols = burst["symbols"]
    q = m >> 2
    r = m & 3

    def symbol(j):
        if j < 0 or j >= symbols:
            return 0
        return 1 if levels[j] else -1

    base = sum(symbol(j) for j in range(0, q - 1))
    phase = 16384 * base
    phase += symbol(q - 1) * PHASE_PULSE[r + 8]
    phase += symbol(q) * PHASE_PULSE[r + 4]
    phase += symbol(q + 1) * PHASE_PULSE[r]
    phase += burst["step"] * m
    index = phase_index(phase & 0xFFFF)
    return (cosine(index), sine(index))


def saturate(value):
    return max(-8191, min(8191, value))


def moment_terms(x, product, shift):
    """The refinement's terms of one sample: its product scaled to the start gain in 1/4 ring LSB
    (p, saturated to +-1023) and its power scaled likewise in ring LSB squared (saturated to 65535)."""
    p = []
    for value in product:
        scaled = value >> shift if shift >= 0 else value << -shift
        p.append(max(-P_LIMIT, min(P_LIMIT, scaled >> 6)))
    power = x[0] * x[0] + x[1] * x[1]
    power = power >> (2 * shift) if shift >= 0 else min(XX_LIMIT, power << (-2 * shift))
    return p, power


def correlate(ring, burst, gain_hist, gain_delay, moments=None):
    """Correlation with the unit burst over samples 96..351 and 352..607 of the burst.

    With a list for `moments`, the refinement's sums of each half are appended to it as
    [M1 real, M1 imag, M2, M3 real, M3 imag, M4 real, M4 imag, M5]: the sums of p, of the power, of
    the power times p, of p squared and of |p| squared.
    """
    stream = burst["stream"]
    time = burst["time"]
    start_gain = gain_at(gain_hist, stream, gain_delay, time)
    sums = [[0, 0], [0, 0]]
    halves = [[0] * 8, [0] * 8]
    for m in range(ESTIMATE_START, ESTIMATE_START + ESTIMATE_SAMPLES):
        n = time + m
        x = sample(ring, n)
        u = unit_burst(burst, m)
        product_i = x[0] * u[0] + x[1] * u[1]
        product_q = x[1] * u[0] - x[0] * u[1]
        shift = gain_shift(gain_hist, stream, gain_delay, n, start_gain)
        half = sums[(m - ESTIMATE_START) >> 8]
        if shift >= 0:
            half[0] += product_i >> shift
            half[1] += product_q >> shift
        else:
            half[0] += product_i << -shift
            half[1] += product_q << -shift
        (pr, pi), power = moment_terms(x, (product_i, product_q), shift)
        h = halves[(m - ESTIMATE_START) >> 8]
        h[0] += pr
        h[1] += pi
        h[2] += power
        h[3] += power * pr
        h[4] += power * pi
        h[5] += pr * pr - pi * pi
        h[6] += 2 * pr * pi
        h[7] += pr * pr + pi * pi
    if moments is not None:
        moments.extend(halves)
    return sums


def refine(half_sums, m):
    """The half's sums moved by the constant-envelope correction of its amplitude.

    In 1/4 ring LSB the half's least-squares amplitude is c = M1 / N (N = 256 samples), and each
    sample leaves w = p - c and, with |u| taken as 1, a residual power e = |x|^2 - 2 Re(conj(c) p) + |c|^2.
    A second burst of constant envelope under this one makes e swing with Re(conj(delta) w) when c is
    off by delta, so the least-squares fit of e - mean(e) on w, Y / Q with Y = sum(e w) and
    Q = sum(|w|^2), is the correction. In moments, with c = M1 / N:
        Y = 16 M3 - M1 (16 M2 + M5) / N - conj(M1) M4 / N + 2 |M1|^2 M1 / N^2
        Q = M5 - |M1|^2 / N
    Each division by a power of two floors. The correction in the sums' units (16,384 per 1/4 ring
    LSB) is 16,384 Y / Q, rounded toward zero and saturated to +-(2^24 - 1).

    None is made unless the residual carries at least 1/64 of the half's power (64 Q >= |M1|^2 / N, and
    Q > 0), that is unless a second signal lies within about 18 dB. Below that the residual of a lone
    burst is mostly the re-modulation's own error (phase steps of 1/128 cycle, the sine table's
    rounding), which is not circular, and the fit would move the amplitude by 2 to 5%.
    """
    m1r, m1i, m2, m3r, m3i, m4r, m4i, m5 = m
    a = 16 * m2 + m5
    magnitude_n = (m1r * m1r + m1i * m1i) >> 8
    y = [16 * m3r - ((m1r * a) >> 8) - ((m1r * m4r + m1i * m4i) >> 8) + ((magnitude_n * m1r) >> 7),
         16 * m3i - ((m1i * a) >> 8) - ((m1r * m4i - m1i * m4r) >> 8) + ((magnitude_n * m1i) >> 7)]
    q = m5 - magnitude_n
    if 64 * q < magnitude_n or q <= 0:
        return list(half_sums)
    result = []
    for value, total in zip(y, half_sums):
        quotient = (abs(value) << 14) // q
        quotient = min(quotient, CORRECTION_LIMIT)
        result.append(total + (-quotient if value < 0 else quotient))
    return result


def amplitude_of(sums):
    return saturate((sums[0][0] + sums[1][0]) >> 13), saturate((sums[0][1] + sums[1][1]) >> 13)


def estimate(ring, burst, gain_hist, gain_delay):
    amplitude_i, amplitude_q = amplitude_of(correlate(ring, burst, gain_hist, gain_delay))
    mantissa = min(4095, magnitude(amplitude_i, amplitude_q))
    return amplitude_i, amplitude_q, mantissa


def rotate_sum(value, phase):
    """value x e^(j phase), phase in 2^-16 cycle, through the quarter-sine table (256 full scale)."""
    index = phase_index(phase & 0xFFFF)
    c = cosine(index)
    s = sine(index)
    return (value[0] * c - value[1] * s, value[0] * s + value[1] * c)


def locate(ring, burst, gain_hist, gain_delay):
    """Start, carrier step and complex amplitude of the burst for its subtraction and record.

    The three trial correlations share one pass over the ring. Their powers are compared unsaturated.
    The amplitude is the sum of the best trial's halves, each turned back by the carrier correction at
    its middle sample (224 and 480).
    """
    best = None
    for shift in (0, -1, 1):
        time = (burst["time"] + shift) & 0xFFFFFFFF
        moments = []
        sums = correlate(ring, dict(burst, time=time), gain_hist, gain_delay, moments)
        real = (sums[0][0] + sums[1][0]) >> 13
        imag = (sums[0][1] + sums[1][1]) >> 13
        power = real * real + imag * imag
        if best is None or power > best[0]:
            best = (power, time, sums, moments)
    _, time, sums, moments = best
    sums = [refine(sums[h], moments[h]) for h in range(2)]
    first = [saturate(value >> 12) for value in sums[0]]
    second = [saturate(value >> 12) for value in sums[1]]
    turn = cordic_angle(*second) - cordic_angle(*first)
    turn = ((turn + 32768) & 0xFFFF) - 32768
    correction = (turn + 128) >> 8
    step = burst["step"] + correction
    step = ((step + 32768) & 0xFFFF) - 32768
    early = rotate_sum([value >> 5 for value in sums[0]], -(ESTIMATE_START + 128) * correction)
    late = rotate_sum([value >> 5 for value in sums[1]], -(ESTIMATE_START + 384) * correction)
    amplitude_i = saturate((early[0] + late[0]) >> 16)
    amplitude_q = saturate((early[1] + late[1]) >> 16)
    return time, step, (amplitude_i, amplitude_q)


def mantissa_of(amplitude):
    return min(4095, magnitude(*amplitude))


def cancel(ring_words, burst, gain_hist, gain_delay):
    stream = burst["stream"]
    ring = list(ring_words[stream])
    time = burst["time"]
    amplitude_i, amplitude_q = burst["amplitude"]
    start_gain = gain_at(gain_hist, stream, gain_delay, time)
    for m in range(4 * burst["symbols"] + 1):
        n = time + m
        x = sample(ring, n)
        u = unit_burst(burst, m)
        value_i = amplitude_i * u[0] - amplitude_q * u[1]
        value_q = amplitude_i * u[1] + amplitude_q * u[0]
        shift = 12 - gain_shift(gain_hist, stream, gain_delay, n, start_gain)
        rounding = 1 << (shift - 1)
        new_i = max(-127, min(127, x[0] - ((value_i + rounding) >> shift)))
        new_q = max(-127, min(127, x[1] - ((value_q + rounding) >> shift)))
        half = ((new_q & 0xFF) << 8) | (new_i & 0xFF)
        address = (n & 1023) >> 1
        if n & 1:
            ring[address] = (ring[address] & 0x0000FFFF) | (half << 16)
        else:
            ring[address] = (ring[address] & 0xFFFF0000) | half
    result = list(ring_words)
    result[stream] = ring
    return result

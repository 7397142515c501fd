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


def correlate(ring, burst, gain_hist, gain_delay):
    """Correlation with the unit burst over samples 96..351 and 352..607 of the burst."""
    stream = burst["stream"]
    time = burst["time"]
    start_gain = gain_at(gain_hist, stream, gain_delay, time)
    sums = [[0, 0], [0, 0]]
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
    return sums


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
        sums = correlate(ring, dict(burst, time=time), gain_hist, gain_delay)
        real = (sums[0][0] + sums[1][0]) >> 13
        imag = (sums[0][1] + sums[1][1]) >> 13
        power = real * real + imag * imag
        if best is None or power > best[0]:
            best = (power, time, sums)
    _, time, sums = best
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

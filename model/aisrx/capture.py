"""Capture path: channelizer gain, rounding to 8 bits, ring words, automatic gain and gain history.

Functions the receiver model uses:

    channelize(raw, gain) -> x12                       channelizer output for raw samples at gain word(s) g
    round_to_8(x12) -> v8                              12-to-8-bit rounding and saturation
    capture(raw, delay=16, auto=True, manual=0x8888)   closed gain loop over a raw record (see its docstring)
    gain_history(words, boundaries) -> slots[4][16]    history after a number of hop boundaries
    gain_hist_bus(slots) -> int                        the 256-bit gain_hist bus
    ring_words(v8, newest) -> words[4][512]            ring contents after sample `newest` was captured
    ring_write(v8, n) -> (address, wmask, data[4])     the capture write of sample n

Arrays are numpy int64; raw has shape (N, 4, 2), stream s, [I, Q].
"""

import numpy as np

HOP = 128
RING_SAMPLES = 1024
GAIN_RESET = 8
GAIN_MAX = 15
PEAK_HIGH = 120
PEAK_LOW = 30


def channelize(raw, gain):
    """x12 = clamp(floor(raw * 2**g / 2**12), -2048, 2047), g broadcast against raw."""
    raw = np.asarray(raw, dtype=np.int64)
    gain = np.asarray(gain, dtype=np.int64)
    return np.clip((raw << gain) >> 12, -2048, 2047)


def round_to_8(x12):
    """v8 = clamp((x12 + 8) >> 4, -127, 127), arithmetic shift."""
    x12 = np.asarray(x12, dtype=np.int64)
    return np.clip((x12 + 8) >> 4, -127, 127)


def step_gain(gain, peak):
    if peak >= PEAK_HIGH and gain > 0:
        return gain - 1
    if peak < PEAK_LOW and gain < GAIN_MAX:
        return gain + 1
    return gain


def _per_hop(value, hops):
    if np.ndim(value) == 0:
        return [value] * hops
    return list(value)


def capture(raw, delay=16, auto=True, manual=0x8888):
    """Run the gain loop over raw samples.

    delay is the channelizer's gain delay D in samples (GAIN_DELAY, constant over the record). auto and
    manual are scalars or one value per hop boundary (boundary j sits after sample 128j-1, j = 1..H,
    list index j-1). The channelizer applies word W_j from sample 128j + D on, and W_0 is the reset word 8.

    Returns a dict:
        x12   (N, 4, 2) channelizer output
        v8    (N, 4, 2) rounded samples, as written to the ring
        gain  (N, 4)    gain word in effect for each sample
        words (H+1, 4)  W_0..W_H, H = N // 128 boundaries
        peak  (H, 4)    max(|I8|, |Q8|) over each hop
    """
    raw = np.asarray(raw, dtype=np.int64)
    samples = raw.shape[0]
    hops = samples // HOP
    autos = _per_hop(auto, hops)
    manuals = _per_hop(manual, hops)

    words = np.full((hops + 1, 4), GAIN_RESET, dtype=np.int64)
    peaks = np.zeros((hops, 4), dtype=np.int64)
    index = np.arange(samples)
    word_index = np.maximum((index - delay) // HOP, 0)
    gain = np.zeros((samples, 4), dtype=np.int64)
    x12 = np.zeros_like(raw)
    v8 = np.zeros_like(raw)

    # Hop k uses words up to W_k only, so it is finished before boundary k+1 is taken.
    for k in range(hops + 1):
        first = k * HOP
        last = min(samples, first + HOP)
        if first >= last:
            break
        gain[first:last] = words[word_index[first:last]]
        x12[first:last] = channelize(raw[first:last], gain[first:last, :, None])
        v8[first:last] = round_to_8(x12[first:last])
        if k == hops:
            break
        peaks[k] = np.abs(v8[first:last]).max(axis=(0, 2))
        for s in range(4):
            if autos[k]:
                words[k + 1, s] = step_gain(words[k, s], peaks[k, s])
            else:
                words[k + 1, s] = (manuals[k] >> (4 * s)) & 0xF

    return {"x12": x12, "v8": v8, "gain": gain, "words": words, "peak": peaks}


def gain_history(words, boundaries):
    """Slots after `boundaries` hop boundaries: slot j mod 16 holds W_j, others the reset word."""
    slots = [[GAIN_RESET] * 16 for _ in range(4)]
    for j in range(1, boundaries + 1):
        for s in range(4):
            slots[s][j % 16] = int(words[j][s])
    return slots


def gain_hist_bus(slots):
    bus = 0
    for s in range(4):
        for t in range(16):
            bus |= (slots[s][t] & 0xF) << ((16 * s + t) * 4)
    return bus


def pack_sample(i8, q8):
    return ((int(q8) & 0xFF) << 8) | (int(i8) & 0xFF)


def ring_write(v8, n):
    """Address, byte mask and the four bank words of sample n's capture write."""
    address = (n % RING_SAMPLES) >> 1
    wmask = 0b1100 if n & 1 else 0b0011
    data = []
    for s in range(4):
        half = pack_sample(v8[n, s, 0], v8[n, s, 1])
        data.append((half << 16) | half)
    return address, wmask, data


def ring_words(v8, newest, initial=None):
    """Ring banks after samples 0..newest were captured; untouched words keep `initial` (default 0)."""
    words = np.zeros((4, 512), dtype=np.int64) if initial is None else np.array(initial, dtype=np.int64)
    for n in range(max(0, newest - RING_SAMPLES + 1), newest + 1):
        address = (n % RING_SAMPLES) >> 1
        shift = 16 if n & 1 else 0
        for s in range(4):
            half = pack_sample(v8[n, s, 0], v8[n, s, 1])
            words[s, address] = (words[s, address] & ~(0xFFFF << shift)) | (half << shift)
    return words

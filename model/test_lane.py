#!/usr/bin/env python3
"""Lane model test: sub-segment correlations against direct correlation, and detection."""

import sys

import numpy as np

from aisrx import ais, fft, lane, reference

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def ring_block(start, amplitude, freq_hz, start_level, rng, noise=0.0, phase=0.4):
    levels = ais.nrzi(ais.frame_bits(ais.message27(rng)), start_level)
    signal = ais.burst(levels, start, 256, amplitude, freq_hz, phase)
    if noise:
        signal = signal + noise * (rng.normal(size=256) + 1j * rng.normal(size=256))
    i = np.clip(np.round(signal.real), -127, 127).astype(int)
    q = np.clip(np.round(signal.imag), -127, 127).astype(int)
    return [(int(a), int(b)) for a, b in zip(i, q)]


def direct_correlations(block, hypothesis):
    """Floating-point c_j(m) = sum_n x(4m + n) exp(-j 2 pi 2h (4m + n) / 256) conj(w_j(n)), circular."""
    x = np.array([complex(a, b) for a, b in block])
    n = np.arange(256)
    x = x * np.exp(-2j * np.pi * 2 * hypothesis * n / 256)
    result = []
    for window in reference.segment_windows():
        result.append(np.array([np.sum(np.roll(x, -4 * m) * np.conj(window)) for m in range(64)]))
    return result


# Sub-segment correlations: fixed-point lane against direct correlation
words = reference.reference_words()
gain = reference.reference_scale() / 1024.0
rng = np.random.default_rng(2)
for hypothesis, residual, start in [(4, 0.0, 36.0), (4, 150.0, 36.0), (-9, -150.0, 61.0), (0, 120.0, 0.0)]:
    block = ring_block(start, 100.0, hypothesis * 300.0 + residual, 1, rng)
    spectrum = fft.fft256(block)
    model = lane.correlations(spectrum, words, hypothesis + lane.CENTER)
    direct = direct_correlations(block, hypothesis)
    worst = 0.0
    for j in range(4):
        c = np.array([complex(*v) for v in model[j][:36]]) / gain
        d = direct[j][:36]
        worst = max(worst, np.linalg.norm(c - d) / np.linalg.norm(d))
    check(worst < 0.08, "c_j(m) within 8%% of direct correlation (h %d, residual %+.0f Hz, start %.0f): worst %.3f"
          % (hypothesis, residual, start, worst))


# Detection at full and half lags, both NRZI start levels
def detect(start, start_level, hypothesis, residual, amplitude=80.0, noise=4.0):
    block = ring_block(start, amplitude, hypothesis * 300.0 + residual, start_level, rng, noise)
    word, _ = lane.lane_job(fft.fft256(block), words, hypothesis + lane.CENTER, reference.THRESHOLD)
    return word >> 31, (word >> 30) & 1, (word >> 24) & 63, word & 0xFFFFFF


for start, start_level, hypothesis, residual in [(40.0, 1, 2, 0.0), (42.0, 1, 2, 150.0), (42.0, 1, -6, -150.0),
                                                 (86.0, 0, 5, 100.0), (120.0, 0, -13, -150.0), (2.0, 0, 13, 150.0),
                                                 (124.0, 1, 0, 0.0)]:
    valid, polarity, lag_half, metric = detect(start, start_level, hypothesis, residual)
    expected_polarity = 0 if start_level == 1 else 1
    check(valid == 1 and polarity == expected_polarity and lag_half == int(start) // 2,
          "burst at sample %.0f, start level %d, h %d %+.0f Hz: valid %d polarity %d lag_half %d metric %d"
          % (start, start_level, hypothesis, residual, valid, polarity, lag_half, metric))


# Noise alone stays under THRESHOLD
quiet = 0
for trial in range(10):
    noise = rng.normal(0.0, 25.0, (256, 2))
    block = [(int(np.clip(round(a), -127, 127)), int(np.clip(round(b), -127, 127))) for a, b in noise]
    word, _ = lane.lane_job(fft.fft256(block), words, int(rng.integers(0, 27)), reference.THRESHOLD)
    quiet += word >> 31
check(quiet == 0, "noise alone (sigma 25): %d of 10 jobs over THRESHOLD" % quiet)

if failures:
    print("%d check(s) failed" % len(failures))
    sys.exit(1)
print("all lane checks passed")

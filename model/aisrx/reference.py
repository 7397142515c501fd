"""Reference sub-spectra of the training sequence and start flag, and the proposed THRESHOLD."""

import cmath

import numpy as np

from aisrx import ais, fft, lane

SEGMENTS = 4
SEGMENT_SAMPLES = 32
BINS = 64
PEAK_PART = 30000

# THRESHOLD reset value: proposed_threshold() gives 4,021, rounded up here
THRESHOLD = 0x001000


def preamble(start_level=1):
    """Ideal unit-amplitude GMSK training sequence and start flag, 128 samples."""
    levels = ais.preamble_levels(start_level)
    length = SEGMENT_SAMPLES * SEGMENTS
    return ais.burst(levels, 0.0, length)


def segment_windows():
    """The four 256-sample windows whose spectra are the references.

    Segment j holds preamble samples 32j..32j+31 at their own place. Segment 3
    also holds the flag of the other polarity, turned so that its correlation
    lines up in phase with the training correlations taken two lags later.
    """
    polarity0 = preamble(1)
    polarity1 = preamble(0)
    turn = cmath.exp(1j * cmath.phase(polarity0[8]))
    windows = []
    for j in range(SEGMENTS):
        window = np.zeros(256, dtype=complex)
        part = slice(SEGMENT_SAMPLES * j, SEGMENT_SAMPLES * (j + 1))
        window[part] = polarity0[part]
        if j == 3:
            window[part] += turn * polarity1[part]
        windows.append(window)
    return windows


def in_band(spectrum):
    # bins -32..31 in the order of the reference words (k mod 64)
    return np.array([spectrum[k % 256] for k in list(range(0, 32)) + list(range(-32, 0))])


def reference_words():
    """256 words {Im, Re}: sub-segment j, bin k at 64 j + (k mod 64)."""
    spectra = [in_band(np.fft.fft(w)) for w in segment_windows()]
    peak = max(max(np.max(np.abs(s.real)), np.max(np.abs(s.imag))) for s in spectra)
    scale = PEAK_PART / peak
    words = []
    for s in spectra:
        for value in s:
            re = int(round(value.real * scale))
            im = int(round(value.imag * scale))
            words.append(((im & 0xFFFF) << 16) | (re & 0xFFFF))
    return words


def reference_scale():
    spectra = [in_band(np.fft.fft(w)) for w in segment_windows()]
    peak = max(max(np.max(np.abs(s.real)), np.max(np.abs(s.imag))) for s in spectra)
    return PEAK_PART / peak


def proposed_threshold(trials=40, seed=7):
    """Largest lane metric on noise alone at the top of the AGC range (sigma 40), times 1.5."""
    rng = np.random.default_rng(seed)
    words = reference_words()
    worst = 0
    for _ in range(trials):
        noise = rng.normal(0.0, 40.0, (256, 2))
        samples = [(int(max(-127, min(127, round(a)))), int(max(-127, min(127, round(b))))) for a, b in noise]
        spectrum = fft.fft256(samples)
        hypothesis = int(rng.integers(0, 27))
        word, _ = lane.lane_job(spectrum, words, hypothesis, 0)
        worst = max(worst, word & 0xFFFFFF)
    return int(worst * 1.5)


def write_hex(path):
    with open(path, "w") as f:
        for word in reference_words():
            f.write("%08x\n" % word)

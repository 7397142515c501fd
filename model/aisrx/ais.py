"""AIS message 27 frames and a floating-point GMSK modulator for test signals."""

import numpy as np

SAMPLE_RATE = 38400.0
SYMBOL_RATE = 9600.0
SAMPLES_PER_SYMBOL = 4
TRAINING_BITS = [i % 2 for i in range(24)]
FLAG_BITS = [0, 1, 1, 1, 1, 1, 1, 0]
DATA_BITS = 96
BT = 0.4


def crc16_bits(bits):
    # HDLC FCS, bits in transmission order
    crc = 0xFFFF
    for bit in bits:
        mix = (crc ^ bit) & 1
        crc >>= 1
        if mix:
            crc ^= 0x8408
    return crc


def fcs_bits(data):
    crc = crc16_bits(data) ^ 0xFFFF
    return [(crc >> i) & 1 for i in range(16)]


def crc_ok(bits_with_fcs):
    return crc16_bits(bits_with_fcs) == 0xF0B8


def stuff(bits):
    out = []
    ones = 0
    for bit in bits:
        out.append(bit)
        ones = ones + 1 if bit else 0
        if ones == 5:
            out.append(0)
            ones = 0
    return out


def frame_bits(data, corrupt_fcs=False):
    """Training, start flag, stuffed data and FCS, end flag, as bits before NRZI."""
    assert len(data) == DATA_BITS
    fcs = fcs_bits(data)
    if corrupt_fcs:
        fcs[3] ^= 1
    return TRAINING_BITS + FLAG_BITS + stuff(list(data) + fcs) + FLAG_BITS


def nrzi(bits, start_level=1):
    # a zero toggles the level, a one keeps it
    level = start_level
    levels = []
    for bit in bits:
        if bit == 0:
            level ^= 1
        levels.append(level)
    return levels


def message27(rng):
    return [int(b) for b in rng.integers(0, 2, DATA_BITS)]


def gmsk_phase(levels, oversample=64, bt=BT):
    """Phase trajectory in radians at `oversample` points a symbol, from the first symbol's start."""
    symbols = np.array([1.0 if level else -1.0 for level in levels])
    span = 3
    t = (np.arange(-span * oversample, span * oversample + 1)) / oversample
    sigma = np.sqrt(np.log(2.0)) / (2.0 * np.pi * bt)
    gauss = np.exp(-t * t / (2.0 * sigma * sigma))
    gauss /= gauss.sum()
    impulses = np.repeat(symbols, oversample)
    freq = np.convolve(impulses, gauss, mode="full")[span * oversample:span * oversample + len(impulses)]
    return np.concatenate([[0.0], np.cumsum(freq) * (np.pi / 2.0) / oversample])


def burst(levels, start, length, amplitude=1.0, freq_hz=0.0, phase=0.0, oversample=64):
    """Complex burst sampled at SAMPLE_RATE on samples 0..length-1; the first symbol starts at
    sample `start`, which may be fractional."""
    trajectory = gmsk_phase(levels, oversample)
    n = np.arange(length, dtype=float)
    position = (n - start) / SAMPLES_PER_SYMBOL * oversample
    inside = (position >= 0) & (position <= len(trajectory) - 1)
    theta = np.interp(position, np.arange(len(trajectory)), trajectory)
    theta = theta + 2.0 * np.pi * freq_hz * n / SAMPLE_RATE + phase
    return np.where(inside, amplitude * np.exp(1j * theta), 0.0)


def preamble_levels(start_level=1):
    return nrzi(TRAINING_BITS + FLAG_BITS, start_level)

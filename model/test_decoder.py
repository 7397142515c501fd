#!/usr/bin/env python3
"""Decoder and canceller model test on bursts from the floating-point modulator."""

import math
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

import make_cases
from aisrx import ais, canceller, decoder, receiver

HOP = 128
NEWEST = 128 * 60 - 1
BLOCK = NEWEST - 895
DELAY = 16

# Saturated bursts of the saturate case, one a stream at sample 1,369
SATURATE_START = 1369
SATURATE_SEEDS = range(16)
SATURATE_RUN = 1152
WORKERS = 4


def quantize(raw, gain):
    x12 = max(-2048, min(2047, (raw << gain) >> 12))
    return max(-127, min(127, (x12 + 8) >> 4))


def gain_bus(slots_by_stream):
    bus = 0
    for stream, slots in enumerate(slots_by_stream):
        for t, g in enumerate(slots):
            bus |= (g & 15) << ((stream * 16 + t) * 4)
    return bus


def build_ring(signal, first, gains, stream_slots):
    """Ring words of one stream holding samples first..first+1023 (signal indexed from `first`)."""
    ring = [0] * 512
    for k in range(1024):
        n = first + k
        slot = ((n - DELAY) >> 7) & 15
        g = stream_slots[slot]
        i8 = quantize(int(round(signal[k].real)), g)
        q8 = quantize(int(round(signal[k].imag)), g)
        half = ((q8 & 0xFF) << 8) | (i8 & 0xFF)
        address = (n & 1023) >> 1
        if n & 1:
            ring[address] |= half << 16
        else:
            ring[address] |= half
    return ring


def candidate_word(lag, metric, polarity=0):
    return (1 << 31) | (polarity << 30) | (lag << 24) | metric


def burst_power(ring, start, count):
    total = 0
    for n in range(start, start + count):
        i, q = canceller.sample(ring, n)
        total += i * i + q * q
    return total


class Case:
    def __init__(self, name, offset, hypothesis, residual_hz=0.0, start_level=1, amplitude=80.0,
                 gain_step=None, corrupt=False, seed=1, noise=0.0, lag_error=0, interferer=None):
        self.name = name
        self.offset = offset
        self.hypothesis = hypothesis
        self.residual_hz = residual_hz
        self.start_level = start_level
        self.amplitude = amplitude
        self.gain_step = gain_step
        self.corrupt = corrupt
        self.seed = seed
        self.noise = noise
        self.lag_error = lag_error
        self.interferer = interferer
        self.phase = 0.0


def make_case(case, stream=1, wrong_input=False):
    """Ring words, candidate table and gain bus for one burst; also the data bits and channel levels."""
    rng = np.random.default_rng(case.seed)
    data = ais.message27(rng)
    bits = ais.frame_bits(data, corrupt_fcs=case.corrupt)
    levels = ais.nrzi(bits, case.start_level)
    first = NEWEST - 1023
    start = BLOCK + case.offset - first

    # gain slots: 8 everywhere, or a step at the hop boundary inside the burst
    slots = [8] * 16
    if case.gain_step is not None:
        boundary = BLOCK + 256 + DELAY
        for t in range(16):
            if t == ((boundary - DELAY) >> 7) & 15 or t == ((boundary + 128 - DELAY) >> 7) & 15:
                slots[t] = 8 + case.gain_step
    stream_slots = [[8] * 16 for _ in range(4)]
    stream_slots[stream] = slots
    bus = gain_bus(stream_slots)

    raw_scale = case.amplitude * 2 ** (16 - 8)
    freq = case.hypothesis * 300.0 + case.residual_hz
    signal = ais.burst(levels, start, 1024, raw_scale, freq, phase=0.7)
    if case.noise:
        signal = signal + raw_scale * case.noise * (rng.standard_normal(1024) + 1j * rng.standard_normal(1024))
    if case.interferer is not None:
        other = case.interferer
        other_levels = ais.nrzi(ais.frame_bits(ais.message27(rng)), other.start_level)
        other_freq = other.hypothesis * 300.0 + other.residual_hz
        signal = signal + ais.burst(other_levels, BLOCK + other.offset - first, 1024,
                                    other.amplitude * 2 ** (16 - 8), other_freq, phase=other.phase)
    ring = build_ring(signal, first, None, slots)
    rings = [[0] * 512 for _ in range(4)]
    rings[stream] = ring

    lag = int(math.floor(case.offset / 2.0 + 0.5)) + case.lag_error
    lag = max(0, min(63, lag))
    candidates = [0] * 256
    candidates[64 * stream + case.hypothesis + 13] = candidate_word(lag, 5000)
    candidates[64 * stream + case.hypothesis + 13 + 3] = candidate_word((lag + 20) % 64, 1000)
    if wrong_input:
        candidates[64 * stream + case.hypothesis + 13] = candidate_word((lag + 10) % 64, 5000)
    if case.interferer is not None:
        other_lag = int(math.floor(case.interferer.offset / 2.0 + 0.5))
        candidates[64 * stream + case.interferer.hypothesis + 13] = candidate_word(other_lag, 3000)

    return data, levels, rings, candidates, bus


def run_case(case, stream=1, wrong_input=False):
    data, levels, rings, candidates, bus = make_case(case, stream, wrong_input)
    result = decoder.decode(rings, candidates, stream, 1, BLOCK, 13, bus, DELAY, None)
    return data, levels, rings, candidates, bus, result


def saturated_times(seed):
    """Time stamps of the saturate case's records at another seed (data and carrier phases).

    Run is set 1,024 samples before the hop that decodes the bursts, so it is the only hop. The earlier
    hops of a run from sample 0 record and cancel nothing here, and the gain loop runs either way.
    """
    case = make_cases.saturate(seed)
    result = receiver.run(case.raw(), case.config, run_start=SATURATE_RUN)
    return [record[1] for record in result["records"]]


def check(condition, message, failures):
    if not condition:
        failures.append(message)
        print("  FAIL", message)


def main():
    wrong_input = "--wrong-input" in sys.argv
    failures = []
    cases = [
        Case("level 1, h 0", 40, 0, 0.0, 1),
        Case("level 0, h 0", 41, 0, 0.0, 0, seed=2),
        Case("h +5, +150 Hz", 100, 5, 150.0, 1, seed=3),
        Case("h -7, -150 Hz", 12, -7, -150.0, 0, seed=4),
        Case("h +13, +80 Hz, lag error", 64, 13, 80.0, 1, seed=5, lag_error=1),
        Case("h -13, -120 Hz", 2, -13, -120.0, 1, seed=6),
        Case("gain step down", 30, 3, 60.0, 1, seed=7, gain_step=-1),
        Case("gain step up", 30, -2, -40.0, 0, amplitude=45.0, seed=8, gain_step=1),
        Case("half-sample start", 50.5, 1, 20.0, 1, seed=9),
        Case("noise", 70, 4, -100.0, 1, seed=10, noise=0.05),
    ]
    for case in cases:
        print(case.name)
        data, levels, rings, candidates, bus, result = run_case(case, wrong_input=wrong_input)
        record, burst, history, crc_fail, next_ = result
        check(next_ == 1 and crc_fail == 0 and record is not None, "decoded", failures)
        if record is None:
            continue
        decoded = []
        for word in record[2:]:
            decoded += [(word >> (31 - b)) & 1 for b in range(32)]
        check(decoded == data, "data bits", failures)
        check(ais.crc_ok(data + ais.fcs_bits(data)), "CRC", failures)
        expected_time = BLOCK + case.offset
        check(abs(record[1] - expected_time) <= 0.5, "time %d, expected %s" % (record[1], expected_time), failures)
        check(burst["levels"] == levels, "channel levels", failures)
        check((record[0] >> 27) & 1 == case.start_level, "start level", failures)
        hypothesis = decoder.signed((record[0] >> 19) & 31, 5)
        fine = decoder.signed((record[0] >> 16) & 7, 3)
        doppler = 300.0 * hypothesis + 37.5 * fine
        true_doppler = 300.0 * case.hypothesis + case.residual_hz
        check(abs(doppler - true_doppler) <= 20.0, "Doppler %.1f Hz, true %.1f Hz" % (doppler, true_doppler),
              failures)
        residual = (burst["step"] - case.hypothesis * 512) * 38400.0 / 65536.0
        print("  step residual %.1f Hz (true %.1f), fine %d, level 0x%04x" %
              (residual, case.residual_hz, fine, record[0] & 0xFFFF))

        stream = burst["stream"]
        count = 4 * burst["symbols"] + 1
        before = burst_power(rings[stream], burst["time"], count)
        after_rings = canceller.cancel(rings, burst, bus, DELAY)
        after = burst_power(after_rings[stream], burst["time"], count)
        residue = 10.0 * math.log10(max(after, 1) / before)
        print("  residue %.1f dB" % residue)
        exact = case.offset == int(case.offset) and case.noise == 0.0
        limit = -15.0 if exact else -10.0
        check(residue <= limit, "residue %.1f dB above %.0f dB" % (residue, limit), failures)

        # a second pass must not take the residue again
        second = decoder.decode(after_rings, candidates, stream, 2, BLOCK, 13, bus, DELAY, history)
        check(second[0] is None or second[0][1] != record[1], "residue taken again", failures)

        # the same burst seen again from the next hop is a duplicate
        again = decoder.decode(rings, candidates, stream, 1, BLOCK, 13, bus, DELAY, history)
        check(again[0] is None and again[4] == 1 and again[3] == 0, "duplicate dropped", failures)

    # Two bursts 10 samples apart at -1,500 and +1,500 Hz, the second 9.5 dB weaker. Its own lag-16
    # term pulls the coarse carrier of the first by up to 45 Hz, past the 37.5 Hz that the turn over
    # 512 samples resolves alone. Every carrier phase of the second must still give the first its true
    # step and level, cancel it, and leave the second to pass 2.
    alone = run_case(Case("strong alone", 50, -5, 0.0, 1, amplitude=90.0, seed=12))[5][0]
    for quarter in range(8):
        phase = quarter * math.pi / 4.0
        weak = Case("weak", 60, 5, 0.0, 1, amplitude=30.0, seed=13)
        weak.phase = phase
        case = Case("overlap", 50, -5, 0.0, 1, amplitude=90.0, seed=12, interferer=weak)
        print("overlap, weak burst at phase %.2f" % phase)
        data, levels, rings, candidates, bus, result = run_case(case)
        record, burst, history, crc_fail, next_ = result
        check(record is not None, "strong burst decoded", failures)
        if record is None:
            continue
        fine = decoder.signed((record[0] >> 16) & 7, 3)
        residual = (burst["step"] - case.hypothesis * 512) * 38400.0 / 65536.0
        level = record[0] & 0xFFF
        print("  step residual %.1f Hz, fine %d, level %d (alone %d)" % (residual, fine, level, alone[0] & 0xFFF))
        check(abs(residual) < 5.0, "step residual %.1f Hz" % residual, failures)
        check(fine == 0, "fine offset %d" % fine, failures)
        check(abs(level - (alone[0] & 0xFFF)) <= 0.1 * (alone[0] & 0xFFF), "level %d" % level, failures)
        check(record[1] == BLOCK + 50 and (record[0] >> 12) & 15 == (alone[0] >> 12) & 15, "time", failures)
        after = canceller.cancel(rings, burst, bus, DELAY)
        second = decoder.decode(after, candidates, 1, 2, BLOCK, 13, bus, DELAY, history)[0]
        check(second is not None, "weak burst decoded in pass 2", failures)
        if second is not None:
            check(decoder.signed((second[0] >> 19) & 31, 5) == 5 and second[1] == BLOCK + 60,
                  "weak burst h %d time %d" % (decoder.signed((second[0] >> 19) & 31, 5), second[1]), failures)

    # Bursts eight times over full scale at gain word 15, whose trial correlations saturate
    print("saturated start")
    with ProcessPoolExecutor(WORKERS) as pool:
        times = list(pool.map(saturated_times, SATURATE_SEEDS))
    on_time = sum(t == SATURATE_START for found in times for t in found)
    bursts = 4 * len(SATURATE_SEEDS)
    print("  T = %d on %d of %d bursts" % (SATURATE_START, on_time, bursts))
    for seed, found in zip(SATURATE_SEEDS, times):
        if found != [SATURATE_START] * 4:
            print("  seed %d: times %s" % (seed, found))
    check(on_time == bursts, "T = %d on %d of %d saturated bursts" % (SATURATE_START, on_time, bursts),
          failures)

    print("corrupted FCS")
    result = run_case(Case("crc", 40, 2, 0.0, 1, corrupt=True, seed=11))[5]
    check(result[0] is None and result[3] == 1 and result[4] == 1, "CRC failure reported", failures)

    print("no candidate")
    empty = decoder.decode([[0] * 512 for _ in range(4)], [0] * 256, 0, 1, BLOCK, 13, 0, DELAY, None)
    check(empty[4] == 0 and empty[0] is None, "empty table", failures)

    if failures:
        print("FAILED: %d checks" % len(failures))
        return 1
    print("PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Overlapping pairs on one stream: both bursts must be recorded at their own start, carrier and level.

The stronger burst should come in pass 1 and the weaker one in pass 2. When the lanes give the stronger
burst's best candidate a lag on a sidelobe of the training sequence, its decode fails in pass 1 and it is
recorded in pass 2 from the next hypothesis; such draws are listed, and only a missing or wrong record
fails the test.
"""

import os
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from make_cases import MANUAL_GAIN, THRESHOLD, Case  # noqa: E402
from aisrx import receiver  # noqa: E402

WORKERS = 8
HYPOTHESIS_HZ = 300.0


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def run_pair(seed, bursts):
    """Bursts (amplitude, Hz, first training sample) on stream 0 with random data, phases and levels.

    Returns, for each burst, the fields of its record or None.
    """
    case = Case("pair", 1024, seed, MANUAL_GAIN + [(THRESHOLD, 1000)])
    for amplitude, freq_hz, start in bursts:
        case.burst(0, float(start), amplitude, freq_hz, start_level=int(case.rng.integers(2)))
    result = receiver.run(case.raw(), case.config)
    found = []
    for index, (amplitude, freq_hz, start) in enumerate(bursts):
        data = case.bursts[index]["data"]
        match = None
        for record in result["records"]:
            bits = []
            for word in record[2:5]:
                bits.extend((word >> (31 - b)) & 1 for b in range(32))
            if bits == data:
                match = {
                    "pass": (record[0] >> 28) & 3,
                    "hypothesis": signed(record[0] >> 19, 5),
                    "fine": signed(record[0] >> 16, 3),
                    "time": record[1],
                    "mantissa": record[0] & 0xFFF,
                }
        found.append(match)
    return found


def correct(fields, amplitude, freq_hz, start):
    """The record's Doppler fields, start and level, for a burst on a hypothesis."""
    if fields is None:
        return False
    hypothesis = int(round(freq_hz / HYPOTHESIS_HZ))
    return (fields["hypothesis"] == hypothesis and fields["fine"] == 0 and fields["time"] == start
            and abs(fields["mantissa"] - 16 * amplitude) <= 0.1 * 16 * amplitude)


def random_pair(draw, below_db):
    rng = np.random.default_rng(5000 + draw)
    strong = rng.uniform(75.0, 85.0)
    weak = strong * 10.0 ** (-below_db / 20.0)
    while True:
        first, second = rng.integers(-13, 14, 2)
        if abs(first - second) >= 6:
            break
    starts = rng.integers(128 + 44, 128 + 101, 2)
    return [(strong, HYPOTHESIS_HZ * first, int(starts[0])), (weak, HYPOTHESIS_HZ * second, int(starts[1]))]


def job(item):
    seed, bursts = item
    found = run_pair(seed, bursts)
    good = [correct(fields, *burst) for fields, burst in zip(found, bursts)]
    in_order = all(good) and [fields["pass"] for fields in found] == [1, 2]
    return good, in_order, found


def three(item):
    seed, bursts = item
    return [correct(fields, *burst) for fields, burst in zip(run_pair(seed, bursts), bursts)]


def main():
    groups = [
        # A pulls the carrier of the other: 6.5 dB apart, 1.8 kHz apart
        ("carrier case", [(100 + d, [(80, -600.0, 215), (38, 1200.0, 203)]) for d in range(40)]),
        # A pulls the start of the other: 8 dB apart, 4.8 kHz apart
        ("start case", [(200 + d, [(75, 2700.0, 198), (30, -2100.0, 206)]) for d in range(40)]),
    ]
    for below_db in (6.5, 8.0, 9.0):
        groups.append(("random pairs %.1f dB" % below_db,
                       [(6000 + d, random_pair(d, below_db)) for d in range(60)]))

    failed = False
    with ProcessPoolExecutor(WORKERS) as pool:
        for name, items in groups:
            results = list(pool.map(job, items))
            both = sum(all(good) for good, _, _ in results)
            in_order = sum(order for _, order, _ in results)
            print("%-22s both recorded %2d of %d, in passes 1 and 2 %2d" % (name, both, len(items), in_order))
            for (seed, bursts), (good, order, found) in zip(items, results):
                if not order:
                    print("  %s: seed %d, bursts %s, records %s"
                          % ("late" if all(good) else "miss", seed, bursts, found))
            if both != len(items):
                failed = True
        # Three bursts, reported without a limit
        items = [(300 + d, [(70, -900.0, 180), (34, 1500.0, 200), (18, -3000.0, 190)]) for d in range(40)]
        found = list(pool.map(three, items))
        print("three bursts (not checked): all recorded %d of 40, each %s"
              % (sum(all(f) for f in found), [sum(f[b] for f in found) for b in range(3)]))

    if failed:
        print("FAILED")
        return 1
    print("PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())

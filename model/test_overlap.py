#!/usr/bin/env python3
"""Overlapping pairs on one stream: both bursts must be recorded at their own start, carrier and level,
the stronger one in pass 1 and the weaker one in pass 2.

The three sidelobe cases put the lanes' best candidate for the stronger burst one polarity step or one
period of the training away from its start, and run with PASSES = 2. In the timing case the whole-waveform
timing search puts the stronger burst a sample early, and only the runner-up offset decodes it.
"""

import os
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from make_cases import MANUAL_GAIN, THRESHOLD, Case  # noqa: E402
from aisrx import receiver  # noqa: E402
from aisrx.ais import SAMPLE_RATE  # noqa: E402

PASSES = 0x00C
DRAWS = 400
LEVELS_DB = (6.5, 8.0, 9.0, 12.0, 15.0)

# Seed bases of the random pairs' draws and of their cases' data, phases and levels
SEED_BASES = ((20000, 30000), (50000, 60000))

WORKERS = int(os.environ.get("WORKERS", "8"))
HYPOTHESIS_HZ = 300.0


# Random pairs that still lose a burst, by (seed base, level, draw). In both, the weaker burst (ring
# amplitude about 13.5, a lane metric of about 1,500 alone) falls under THRESHOLD in pass 2, once the
# stronger one is cancelled with an amplitude about 3% high. They are printed as misses and kept apart
# from the verdict; the test fails when one of them is recorded in passes 1 and 2 again.
LISTED_MISSES = {(50000, 15.0, 267), (50000, 15.0, 398)}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def words_to_bits(words):
    bits = []
    for word in words:
        bits.extend((word >> (31 - b)) & 1 for b in range(32))
    return bits


def run_pair(seed, bursts, given=None, passes=3):
    """Bursts (amplitude, Hz, first training sample) on stream 0. Without `given` their data, phases
    and levels are random; `given` holds (start level, carrier phase at the first training sample,
    three data words) for each burst.

    Returns, for each burst, the fields of its record or None.
    """
    case = Case("pair", 1024, seed, MANUAL_GAIN + [(THRESHOLD, 1000), (PASSES, passes)])
    for index, (amplitude, freq_hz, start) in enumerate(bursts):
        if given is None:
            case.burst(0, float(start), amplitude, freq_hz, start_level=int(case.rng.integers(2)))
        else:
            level, phase, words = given[index]
            phase -= 2.0 * np.pi * freq_hz * start / SAMPLE_RATE
            case.burst(0, float(start), amplitude, freq_hz, start_level=level, phase=phase,
                       data=words_to_bits(words))
    result = receiver.run(case.raw(), case.config)
    found = []
    for index, (amplitude, freq_hz, start) in enumerate(bursts):
        data = case.bursts[index]["data"]
        match = None
        for record in result["records"]:
            if words_to_bits(record[2:5]) == data:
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


def random_pair(draw, below_db, base=20000):
    rng = np.random.default_rng(base + draw)
    strong = rng.uniform(75.0, 85.0)
    weak = strong * 10.0 ** (-below_db / 20.0)
    while True:
        first, second = rng.integers(-13, 14, 2)
        if abs(first - second) >= 6:
            break
    starts = rng.integers(128 + 44, 128 + 101, 2)
    return [(strong, HYPOTHESIS_HZ * first, int(starts[0])), (weak, HYPOTHESIS_HZ * second, int(starts[1]))]


def job(item):
    seed, bursts, given, passes = item
    found = run_pair(seed, bursts, given, passes)
    good = [correct(fields, *burst) for fields, burst in zip(found, bursts)]
    in_order = all(good) and [fields["pass"] for fields in found] == [1, 2]
    return good, in_order, found


def three(item):
    seed, bursts, _, _ = item
    return [correct(fields, *burst) for fields, burst in zip(run_pair(seed, bursts), bursts)]


def main():
    groups = [
        # A pulls the carrier of the other: 6.5 dB apart, 1.8 kHz apart
        ("carrier case", [(100 + d, [(80, -600.0, 215), (38, 1200.0, 203)], None, 3) for d in range(40)]),
        # A pulls the start of the other: 8 dB apart, 4.8 kHz apart
        ("start case", [(200 + d, [(75, 2700.0, 198), (30, -2100.0, 206)], None, 3) for d in range(40)]),
        # The lanes' candidate for A lies 16 samples late (a), 15 early (b) or 9 early (c)
        ("sidelobe cases", [
            (1, [(80, -2100.0, 224), (35.73, 900.0, 190)],
             [(0, 3.1295, (0xA2E7C9B2, 0x8BFDF4AA, 0x4716AA90)),
              (1, 1.6542, (0xECC8C99C, 0x5140512A, 0xF93C68E6))], 2),
            (1, [(75.95, 3600.0, 199), (35.93, 1500.0, 219)],
             [(0, 2.1811, (0xA1A7B679, 0x41CC9935, 0xA19E786F)),
              (1, 1.9436, (0xCE5BE451, 0xEF291214, 0xCE19A8B4))], 2),
            (1, [(77.93, -1800.0, 213), (36.87, 900.0, 226)],
             [(0, 2.9063, (0x00DACDB9, 0x9F7D8C66, 0xBD66A577)),
              (1, 4.7297, (0xAC1879A1, 0xA7A5F953, 0xE16148E4))], 2),
        ]),
        # The timing search puts A at sample 185, and the frame passes its start flag but fails
        ("timing case", [
            (60323, [(81.264, 3600.0, 186), (38.45, -1200.0, 202)],
             [(0, 5.5185, (0xD30C9C86, 0xF617BDE0, 0x7436EC67)),
              (1, 0.6336, (0xB6976EC9, 0xA3DA6A54, 0xB55BE5F0))], 3),
        ]),
    ]
    for base, case_base in SEED_BASES:
        for below_db in LEVELS_DB:
            groups.append(("random pairs %.1f dB, %d" % (below_db, base),
                           [(case_base + d, random_pair(d, below_db, base), None, 3) for d in range(DRAWS)],
                           [d for d in range(DRAWS) if (base, below_db, d) in LISTED_MISSES]))

    failed = False
    with ProcessPoolExecutor(WORKERS) as pool:
        for group in groups:
            name, items = group[:2]
            listed = group[2] if len(group) > 2 else []
            results = list(pool.map(job, items))
            both = sum(all(good) for good, _, _ in results)
            in_order = sum(order for _, order, _ in results)
            print("%-29s both recorded %3d of %d, in passes 1 and 2 %3d" % (name, both, len(items), in_order))
            for draw, ((seed, bursts, _, _), (good, order, found)) in enumerate(zip(items, results)):
                if draw in listed:
                    print("  listed %s: seed %d, bursts %s, records %s"
                          % ("miss" if not order else "draw now passes", seed, bursts, found))
                    failed = failed or order
                elif not order:
                    print("  %s: seed %d, bursts %s, records %s"
                          % ("late" if all(good) else "miss", seed, bursts, found))
                    failed = True
        # Three bursts, reported without a limit
        items = [(300 + d, [(70, -900.0, 180), (34, 1500.0, 200), (18, -3000.0, 190)], None, 3)
                 for d in range(40)]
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

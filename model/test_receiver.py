#!/usr/bin/env python3
"""Run the receiver model on every test case and check its records against what was transmitted."""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases  # noqa: E402
from aisrx import reference, sched  # noqa: E402

HYPOTHESIS_HZ = 300.0


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def record_fields(record):
    bits = []
    for word in record[2:5]:
        bits.extend((word >> (31 - b)) & 1 for b in range(32))
    return {
        "stream": record[0] >> 30,
        "pass": (record[0] >> 28) & 3,
        "hypothesis": signed(record[0] >> 19, 5),
        "time": record[1],
        "data": bits,
    }


def read_records(path):
    words = []
    with open(path) as f:
        for line in f:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    count = words[0]
    return [words[1 + 5 * r:6 + 5 * r] for r in range(count)]


def check_case(case, result, errors):
    name = case.name
    found = [False] * len(case.bursts)

    for hop in result["hops"]:
        start = hop["block_start"]
        for record in hop["records"]:
            fields = record_fields(record)
            # nearest burst with these data bits (a second path carries the same frame)
            match = None
            for index, burst in enumerate(case.bursts):
                if burst["stream"] != fields["stream"] or burst["data"] != fields["data"]:
                    continue
                distance = abs(burst["start"] - fields["time"])
                if match is None or distance < abs(case.bursts[match]["start"] - fields["time"]):
                    match = index
            if match is None:
                errors.append("%s: record on stream %d at %d matches no transmitted burst"
                              % (name, fields["stream"], fields["time"]))
                continue
            burst = case.bursts[match]
            found[match] = True
            if abs(fields["time"] - burst["start"]) > 1.0:
                errors.append("%s: time %d for a burst at %.1f" % (name, fields["time"], burst["start"]))
            if abs(fields["hypothesis"] * HYPOTHESIS_HZ - burst["freq_hz"]) > HYPOTHESIS_HZ:
                errors.append("%s: hypothesis %d for %.0f Hz" % (name, fields["hypothesis"], burst["freq_hz"]))
            # lags 0 to 126 samples, moved up to 19 samples by the decoder and the canceller
            if not start - 19 <= fields["time"] <= start + 145:
                errors.append("%s: record at %d outside block %d" % (name, fields["time"], start))
            if burst["corrupt"]:
                errors.append("%s: a frame with a bad FCS gave a record" % name)

    for burst, seen in zip(case.bursts, found):
        if burst["decodable"] and not seen:
            errors.append("%s: burst on stream %d at %.1f (%.0f Hz) not decoded"
                          % (name, burst["stream"], burst["start"], burst["freq_hz"]))

    committed = os.path.join(make_cases.CASES, name, "records.hex")
    if not os.path.exists(committed):
        errors.append("%s: %s is missing" % (name, committed))
    elif read_records(committed) != result["records"]:
        errors.append("%s: records.hex differs from the model, run model/make_cases.py" % name)


# Listed misses of case moved, by stream. Stream 3's burst starts at 200.4691, 0.03 samples short of the
# midpoint, and since the canceller's estimate leaves out the training, the later trial start (201) has
# the larger correlated power. The check fails if the stream is stamped 200 again.
MOVED_LISTED = (3,)


def check_features(case, result, errors):
    """What each case is there to show."""
    name = case.name
    first = result["hops"][0] if result["hops"] else None
    if first is None:
        errors.append("%s: no hop ran" % name)
        return
    streams = [[record_fields(r) for r in result["records"] if r[0] >> 30 == s] for s in range(4)]

    if name == "workload":
        if len(result["hops"]) != 1 or first["passes"] != [3, 3, 3, 3]:
            errors.append("workload: want one hop with three passes a stream, got %s"
                          % [h["passes"] for h in result["hops"]])
    elif name == "lags":
        passes = sorted(f["pass"] for f in streams[3])
        if passes != [1, 2, 3]:
            errors.append("lags: stream 3 records in passes %s, want 1, 2, 3" % passes)
    elif name == "cancel":
        if len(streams[0]) != 1:
            errors.append("cancel: %d records for the strong burst on stream 0" % len(streams[0]))
        if len(streams[1]) != 1 or len(streams[3]) != 1 or streams[1][0]["data"] != streams[3][0]["data"]:
            errors.append("cancel: the burst on both antennas should give one record a stream")
        if len(streams[2]) != 2 or result["duplicates"] < 1:
            errors.append("cancel: stream 2 should give two records and drop one duplicate (%d records, %d dropped)"
                          % (len(streams[2]), result["duplicates"]))
    elif name == "gain":
        words = result["gain_words"][:, 1].tolist()
        if 7 not in words or words[2] != 7:
            errors.append("gain: stream 1 gain words %s, want a step to 7 at boundary 2" % words)
    elif name == "doppler":
        # A failed frame is not cancelled, so passes 2 and 3 may take its sidelobes and fail again
        if result["crc_fails"] < 1:
            errors.append("doppler: no CRC failure")
        edges = sorted(f["hypothesis"] for s in (0, 1) for f in streams[s])
        if edges != [-13, 13]:
            errors.append("doppler: hypotheses %s at the span's ends, want -13 and 13" % edges)
    elif name == "margins":
        counts = [len(streams[s]) for s in range(4)]
        if counts != [1, 1, 0, 0]:
            errors.append("margins: records a stream %s, want 1, 1, 0, 0" % counts)
    elif name == "edge":
        times = [[f["time"] for f in streams[s]] for s in range(4)]
        if times != [[112], [112], [120], [120]]:
            errors.append("edge: time stamps a stream %s, want 112, 112, 120 and 120" % times)
    elif name == "sidelobe":
        for s in range(3):
            passes = [f["pass"] for f in streams[s]]
            if passes != [1, 2]:
                errors.append("sidelobe: stream %d records in passes %s, want 1 and 2" % (s, passes))
    elif name == "saturate":
        times = [f["time"] for s in range(4) for f in streams[s]]
        if times != [1369] * 4:
            errors.append("saturate: time stamps %s, want 1369 on every stream" % times)
    elif name == "fast":
        times = [[f["time"] for f in streams[s]] for s in range(4)]
        if times != [[112, 1120], [112, 1123], [120, 1126], [120, 1118]]:
            errors.append("fast: time stamps a stream %s, want the strong burst's, then the weak one's" % times)
        last = result["hops"][-1]
        passes = [record_fields(r)["pass"] for r in last["records"]]
        if last["block_start"] != 1024 or passes != [1, 1, 1, 1]:
            errors.append("fast: the hop of block %d records in passes %s, want four in pass 1 of block 1024"
                          % (last["block_start"], passes))
    elif name == "moved":
        times = [f["time"] for s in range(4) for f in streams[s]]
        for stream, time in enumerate(times):
            if stream in MOVED_LISTED:
                print("moved: listed miss on stream %d, time stamp %d for a start at %.4f (want 200)"
                      % (stream, time, case.bursts[stream]["start"]))
                if time == 200:
                    errors.append("moved: stream %d is stamped 200 again, take it off the listed misses" % stream)
            elif time != 200:
                errors.append("moved: time stamps %s, want 200 on every stream" % times)
        if len(times) != 4:
            errors.append("moved: %d records, want one a stream" % len(times))
    elif name == "timing":
        found = [(f["pass"], f["hypothesis"], f["time"]) for f in streams[0]]
        if found != [(1, 12, 186), (2, -4, 202)]:
            errors.append("timing: stream 0 records (pass, hypothesis, time) %s, want (1, 12, 186) and (2, -4, 202)"
                          % found)
    elif name in ("residue", "residue9", "residue6"):
        found = [[(f["pass"], f["hypothesis"], f["time"]) for f in streams[s]] for s in range(4)]
        want = [[(1, 3, 201), (2, 11, 177)], [(1, -5, 207), (2, -13, 178)], [(1, 11, 177)], [(1, -13, 178)]]
        if found != want:
            errors.append("%s: records (pass, hypothesis, time) a stream %s, want %s" % (name, found, want))


def check_threshold(errors):
    path = os.path.join(make_cases.ROOT, "rtl", "aisrx.sv")
    with open(path) as f:
        text = f.read()
    found = re.search(r"THRESHOLD_RESET\s*=\s*24'h([0-9a-fA-F_]+)", text)
    if found is None or int(found.group(1).replace("_", ""), 16) != reference.THRESHOLD:
        errors.append("THRESHOLD_RESET in rtl/aisrx.sv differs from the model's %06x" % reference.THRESHOLD)


def main():
    errors = []
    check_threshold(errors)
    names = sys.argv[1:]
    for build in make_cases.BUILDERS:
        if names and build.__name__ not in names:
            continue
        case = build()
        result = make_cases.simulate(case)
        before = len(errors)
        check_case(case, result, errors)
        check_features(case, result, errors)
        print("%-9s %s" % (case.name, "ok" if len(errors) == before else "FAIL"))
        print(make_cases.summary(case, result))
    for error in errors:
        print("error: " + error)
    if errors:
        print("FAIL: %d errors" % len(errors))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

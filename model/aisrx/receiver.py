"""The whole receiver on a record of raw input samples, bit-exact at the ports and registers.

The capture path (channelizer gain, rounding, gain loop) runs over the whole record first, because it
does not depend on what the hops do. Samples then enter the ring one by one, and every hop boundary
after priming runs the passes of each stream on the ring as it stands: FFT, lane jobs, decode and
cancellation, and later samples then overwrite it. The RTL runs the hop while they arrive. They take the
slots below the block start B, which a pass reads back to B - 19 for a burst that starts early. At the
nominal rate none of those reaches such a slot before the hop ends. With strobes 64 cycles apart they
do. The RTL's ring then drops the canceller's writes to those slots, which end as here, but its decoder
and canceller read the new samples there, so a decode that reaches before B can give another record and
cancellation than here.
"""

import numpy as np

from aisrx import capture, decoder, canceller, fft, lane, reference, sched

# Register offsets
CTRL = 0x000
SPAN = 0x008
PASSES = 0x00C
THRESHOLD = 0x010
GAIN_CTRL = 0x014
GAIN_MANUAL = 0x018
GAIN_DELAY = 0x01C


class Settings:
    def __init__(self):
        self.run = 0
        self.span = 13
        self.pass_limit = 3
        self.threshold = reference.THRESHOLD
        self.gain_auto = 1
        self.gain_manual = 0x8888
        self.gain_delay = 16

    def write(self, address, data):
        if address == CTRL:
            self.run = data & 1
        elif address == SPAN:
            self.span = min(data & 0xFFFFFFFF, sched.SPAN_MAX)
        elif address == PASSES:
            self.pass_limit = max(data & 3, 1)
        elif address == THRESHOLD:
            self.threshold = data & 0xFFFFFF
        elif address == GAIN_CTRL:
            self.gain_auto = data & 1
        elif address == GAIN_MANUAL:
            self.gain_manual = data & 0xFFFF
        elif address == GAIN_DELAY:
            self.gain_delay = data & 127


def settings_from(config):
    settings = Settings()
    for address, data in config:
        settings.write(address, data)
    return settings


def ring_sample(ring, n):
    return canceller.sample(ring, n)


def run_hop(ring, candidates, history, settings, newest, gain_bus, ref_words):
    """One hop on the ring (changed in place).

    Returns (records, CRC failures, duplicates dropped, passes run a stream, history).
    """
    start = sched.block_start(newest)
    records = []
    failures = 0
    duplicates = 0
    passes_run = []
    for stream in range(4):
        def stream_work(pass_):
            nonlocal history, failures, duplicates
            block = [ring_sample(ring[stream], start + m) for m in range(256)]
            spectrum = fft.fft256(block)
            for index in sched.hypotheses(settings.span):
                word, extra = lane.lane_job(spectrum, ref_words, index, settings.threshold)
                candidates[64 * stream + index] = word
                candidates[64 * stream + 32 + index] = extra
            record, burst, history, failed, taken = decoder.decode(
                ring, candidates, stream, pass_, start & 0xFFFFFFFF, settings.span, gain_bus,
                settings.gain_delay, history)
            failures += failed
            if record is not None:
                records.append(record)
            elif taken and not failed:
                duplicates += 1
            if burst is not None:
                ring[:] = canceller.cancel(ring, burst, gain_bus, settings.gain_delay)
            return taken
        passes_run.append(sched.passes(stream_work, settings.pass_limit))
    return sched.output_order(records), failures, duplicates, passes_run, history


def run(raw, config=(), ref_words=None, run_start=0):
    """raw: (N, 4, 2) input-referred samples. config: register writes made before the run bit is set,
    which happens before sample run_start is captured.

    Returns a dict with the hops (newest sample, block start, records in records.hex order, passes
    run per stream), every record in order, and the registers the testbench reads at the end.
    """
    raw = np.asarray(raw, dtype=np.int64)
    settings = settings_from(config)
    settings.run = 1
    if ref_words is None:
        ref_words = reference.reference_words()
    cap = capture.capture(raw, delay=settings.gain_delay, auto=bool(settings.gain_auto),
                          manual=settings.gain_manual)
    v8 = cap["v8"]
    words = cap["words"]

    ring = [[0] * 512 for _ in range(4)]
    candidates = [0] * 256
    history = None
    hops = []
    crc_fails = 0
    duplicates = 0
    for n in range(raw.shape[0]):
        address = (n % 1024) >> 1
        shift = 16 if n & 1 else 0
        for s in range(4):
            half = capture.pack_sample(v8[n, s, 0], v8[n, s, 1])
            ring[s][address] = (ring[s][address] & ~(0xFFFF << shift) & 0xFFFFFFFF) | (half << shift)
        if settings.run and sched.hop_at(n, run_start):
            slots = capture.gain_history(words, (n + 1) // sched.HOP)
            bus = capture.gain_hist_bus(slots)
            records, failures, dropped, passes_run, history = run_hop(
                ring, candidates, history, settings, n, bus, ref_words)
            crc_fails += failures
            duplicates += dropped
            hops.append({"newest": n, "block_start": sched.block_start(n), "records": records,
                         "passes": passes_run})

    final = words[raw.shape[0] // sched.HOP]
    gain = sum(int(final[s]) << (4 * s) for s in range(4))
    return {
        "hops": hops,
        "records": [r for hop in hops for r in hop["records"]],
        "crc_fails": crc_fails,
        "duplicates": duplicates,
        "time": raw.shape[0],
        "gain": gain,
        "primed": int(settings.run and raw.shape[0] - run_start >= sched.PRIME_SAMPLES),
        "v8": v8,
        "gain_words": words,
    }

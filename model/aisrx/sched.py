"""Hop timing and the order of work in a hop, as aisrx_sched runs them."""

HOP = 128
PRIME_SAMPLES = 1024
BLOCK_BEHIND = 895
CENTER = 13
SPAN_MAX = 13


def hop_at(newest, run_start=0):
    """True when the capture of sample `newest` starts a hop (run set before sample run_start)."""
    return (newest + 1) % HOP == 0 and newest + 1 - run_start >= PRIME_SAMPLES


def block_start(newest):
    return newest - BLOCK_BEHIND


def hypotheses(span):
    """Lane jobs of one pass, in the order they are issued (i = h + 13)."""
    return range(CENTER - span, CENTER + span + 1)


def passes(stream_work, pass_limit):
    """Run the passes of one stream: stream_work(p) returns dec_next. Returns the passes run."""
    run = 0
    for p in range(1, pass_limit + 1):
        run = p
        if not stream_work(p):
            break
    return run


def output_order(records):
    """Records of one hop in the order records.hex lists them: stream, then pass."""
    return sorted(records, key=lambda r: (r[0] >> 30, (r[0] >> 28) & 3))

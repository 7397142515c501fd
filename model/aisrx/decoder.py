"""Decoder model, bit-exact with rtl/aisrx_decoder.sv.

decode(ring_words, candidates, stream, pass_, block_start, span, gain_hist, gain_delay, history)
    -> (record, burst, history, crc_fail, next_)
record is five 32-bit words or None; burst is the description cancel() takes, or None when nothing is
cancelled. ring_words holds 512 words a stream, candidates the 256 words of the candidate half, gain_hist
the 256-bit gain history bus and history the decoder state that carries over between calls (None at first).

We pick the strongest candidate that is not the residue of a burst already taken in this block and take
a coarse carrier from the lag-16 autocorrelation of the training sequence. The start level comes from
correlating the known lattice of training and start flag at each timing offset (-2..+2 samples), and at
the best of them 8 and 16 samples either way, where the lanes may give the lag of a sidelobe of the
training. The turn between the two halves of the best correlation corrects the carrier. The timing is
then the offset (-2..+2 from the chosen start) whose correlation with the whole known waveform of training
and start flag is strongest, and the offset of the second strongest is kept with its own phase reference.
When the start flag fails, the next candidate is decoded in the same pass. When a frame fails after its
start flag, the same candidate is demodulated once more from the runner-up offset. An overlapping burst
adds to these estimates only through cross terms, where it adds its own lag-16 term to the coarse one.
The burst is detected coherently against a decision-directed phase reference, NRZI decoded, destuffed and
checked. The reference's turns over 64, 256 and 512 samples refine the carrier, and the canceller's
location of the burst sets its final start and carrier, which the record reports.
"""

from . import ais
from . import canceller
from .canceller import PHASE_PULSE, sine, cosine, phase_index, rotate, magnitude, sample, gain_at
from .cordic import cordic_angle

TRAINING_FLAG = ais.TRAINING_BITS + ais.FLAG_BITS
MAX_SYMBOLS = 174
HISTORY_DEPTH = 6
TAKEN_DEPTH = 5

# atan(2^-i) in units of 2^-16 cycle
CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def turn_angle(first, second):
    """Angle of second x conj(first), in units of 2^-16 cycle."""
    turn_i = clamp((second[0] * first[0] + second[1] * first[1]) >> 11, -32768, 32767)
    turn_q = clamp((second[1] * first[0] - second[0] * first[1]) >> 11, -32768, 32767)
    return cordic_angle(turn_i, turn_q)


def derotate(x, phase):
    index = phase_index(phase)
    c = cosine(index)
    s = sine(index)
    return ((x[0] * c + x[1] * s) >> 4, (x[1] * c - x[0] * s) >> 4)


def known_lattice(start_level):
    """Lattice index (multiples of pi/2) at boundaries 0..32 of training and start flag."""
    levels = ais.nrzi(TRAINING_FLAG, start_level)
    lattice = [0]
    for level in levels:
        lattice.append((lattice[-1] + (1 if level else -1)) & 3)
    return lattice


LATTICE = [known_lattice(0), known_lattice(1)]
PREAMBLE_SAMPLES = 128

# Shifts of the lattice search: one period of the training and one polarity step either way
COARSE_SHIFTS = (-16, -8, 8, 16)

# A decode whose start flag fails tries the next candidate once in the same pass.
TRAINING_FLAG_SYMBOLS = 32
CANDIDATE_TRIES = 2


def preamble_phase():
    """GMSK phase of training and start flag at start level 1, samples 0..127, 65536 a cycle."""
    levels = ais.nrzi(TRAINING_FLAG, 1)

    def symbol(j):
        if j < 0 or j >= len(levels):
            return 0
        return 1 if levels[j] else -1

    table = []
    for m in range(PREAMBLE_SAMPLES):
        q = m >> 2
        r = m & 3
        phase = 16384 * sum(symbol(j) for j in range(0, q - 1))
        phase += symbol(q - 1) * PHASE_PULSE[r + 8]
        phase += symbol(q) * PHASE_PULSE[r + 4]
        phase += symbol(q + 1) * PHASE_PULSE[r]
        table.append(phase & 0xFFFF)
    return table


PREAMBLE_PHASE = preamble_phase()


def crc_step(crc, bit):
    mix = (crc ^ bit) & 1
    crc >>= 1
    return crc ^ 0x8408 if mix else crc


def new_history():
    return {"taken": [[] for _ in range(4)], "records": [[] for _ in range(4)]}


def copy_history(history):
    if history is None:
        return new_history()
    return {"taken": [list(t) for t in history["taken"]], "records": [list(r) for r in history["records"]]}


def pick_candidate(candidates, stream, span, taken):
    best = None
    for i in range(13 - span, 14 + span):
        word = candidates[64 * stream + i]
        if not word >> 31:
            continue
        lag = (word >> 24) & 63
        metric = word & 0xFFFFFF
        near = any(abs(lag - t_lag) <= 2 and abs(i - t_i) <= 1 for t_lag, t_i in taken)
        if near:
            continue
        if best is None or metric > best[2]:
            best = (i, lag, metric)
    return best


def lattice_sums(ring, origin, step, offset, start_level):
    """Magnitude of the lattice sum at one offset and level, and its sums over boundaries 0..16 and 16..32."""
    acc_i = acc_q = 0
    for k in range(33):
        m = 4 * k + offset
        y = derotate(sample(ring, origin + m), step * m)
        r = rotate(y, -LATTICE[start_level][k])
        acc_i += r[0]
        acc_q += r[1]
        if k == 15:
            head = (acc_i, acc_q)
        elif k == 16:
            first = (acc_i, acc_q)
    return magnitude(acc_i, acc_q), (first, (acc_i - head[0], acc_q - head[1]))


def demodulate(ring, origin, step, offset, start_level, reference):
    """Symbol decisions and frame checks; returns (ok, levels, data bits, fcs, references)."""
    lattice = 0
    levels = []
    bits = []
    previous = start_level
    ones = 0
    crc = 0xFFFF
    state = "flag"
    count = 0
    early = late = None
    middle = [None, None]
    ref_i, ref_q = reference
    for k in range(MAX_SYMBOLS):
        total_i = total_q = 0
        for i in range(1, 5):
            m = 4 * k + i + offset
            y = derotate(sample(ring, origin + m), step * m)
            total_i += y[0]
            total_q += y[1]
        z_i, z_q = rotate((total_i, total_q), -lattice)
        decision = z_q * ref_i - z_i * ref_q
        level = 1 if decision >= 0 else 0
        levels.append(level)
        lattice = (lattice + (1 if level else -1)) & 3

        m = 4 * k + 4 + offset
        u_i, u_q = rotate(derotate(sample(ring, origin + m), step * m), -lattice)
        ref_i += (u_i - ref_i) >> 3
        ref_q += (u_q - ref_q) >> 3
        if k == 23:
            early = (ref_i, ref_q)
        if k == 39:
            middle[0] = (ref_i, ref_q)
        if k == 87:
            middle[1] = (ref_i, ref_q)
        if k == 151:
            late = (ref_i, ref_q)

        bit = 1 if level == previous else 0
        previous = level
        if k < 24:
            continue
        if state == "flag":
            if bit != ais.FLAG_BITS[k - 24]:
                return False, levels, None, None, None
            if k == 31:
                state = "data"
        elif state == "data":
            if ones == 5:
                if bit:
                    return False, levels, None, None, None
                ones = 0
                continue
            bits.append(bit)
            crc = crc_step(crc, bit)
            ones = ones + 1 if bit else 0
            if len(bits) == 112:
                state = "stuff" if ones == 5 else "end"
        elif state == "stuff":
            if bit:
                return False, levels, None, None, None
            state = "end"
        else:
            if bit != ais.FLAG_BITS[count]:
                return False, levels, None, None, None
            count += 1
            if count == 8:
                if crc != 0xF0B8:
                    return False, levels, None, None, None
                fcs = sum(b << j for j, b in enumerate(bits[96:]))
                return True, levels, bits[:96], fcs, (early, middle[0], middle[1], late)
    return False, levels, None, None, None


def decode(ring_words, candidates, stream, pass_, block_start, span, gain_hist, gain_delay, history):
    history = copy_history(history)
    ring = ring_words[stream]
    if pass_ == 1:
        history["taken"][stream] = []

    taken = history["taken"][stream]
    for candidate_try in range(CANDIDATE_TRIES):
        # candidate choice
        best = pick_candidate(candidates, stream, span, taken)
        if best is None:
            return (None, None, history, 1, 1) if candidate_try else (None, None, history, 0, 0)
        index, lag, _ = best
        if len(taken) < TAKEN_DEPTH:
            taken.append((lag, index))
        hypothesis = index - 13
        origin = (block_start + 2 * lag) & 0xFFFFFFFF

        # carrier from the training autocorrelation
        auto_i = auto_q = 0
        for m in range(8, 72):
            a = sample(ring, origin + m + 16)
            b = sample(ring, origin + m)
            auto_i += a[0] * b[0] + a[1] * b[1]
            auto_q += a[1] * b[0] - a[0] * b[1]
        angle = cordic_angle(auto_i >> 6, auto_q >> 6)
        residual = (signed(angle - hypothesis * 8192, 16) + 8) >> 4
        step = hypothesis * 512 + residual

        # start level on the lattice at offsets -2..2, then at the best of them one polarity step and
        # one period of the training either way, where a sidelobe of the training may put the lanes' lag
        best_metric = -1
        for offset in range(-2, 3):
            for start_level in (0, 1):
                metric, halves = lattice_sums(ring, origin, step, offset, start_level)
                if metric > best_metric:
                    best_metric = metric
                    fine_offset = offset
                    chosen = (0, start_level, halves)
        for shift in COARSE_SHIFTS:
            for start_level in (0, 1):
                metric, halves = lattice_sums(ring, origin, step, fine_offset + shift, start_level)
                if metric > best_metric:
                    best_metric = metric
                    chosen = (shift, start_level, halves)
        shift, start_level, halves = chosen
        start = (origin + shift) & 0xFFFFFFFF

        # carrier correction from the turn between the halves, 64 samples apart
        turn = signed(cordic_angle(*halves[1]) - cordic_angle(*halves[0]), 16)
        step = signed(step + ((turn + 32) >> 6), 16)

        # timing on the whole waveform of training and start flag, keeping the runner-up
        best = second = None
        for offset in range(-2, 3):
            sum_i = sum_q = 0
            for m in range(PREAMBLE_SAMPLES):
                shape = PREAMBLE_PHASE[m] if start_level else -PREAMBLE_PHASE[m]
                y = derotate(sample(ring, start + offset + m), step * (offset + m) + shape)
                sum_i += y[0]
                sum_q += y[1]
            timing = ((sum_i >> 6) ** 2 + (sum_q >> 6) ** 2, offset, (sum_i >> 7, sum_q >> 7))
            if best is None or timing[0] > best[0]:
                best, second = timing, best
            elif second is None or timing[0] > second[0]:
                second = timing
        _, offset, reference = best

        # a start flag that fails means a wrong start: the next candidate is tried once in this pass
        ok, levels, data, fcs, references = demodulate(ring, start, step, offset, start_level, reference)
        if ok or len(levels) > TRAINING_FLAG_SYMBOLS:
            break

    # a frame that fails after its start flag is demodulated once more at the runner-up timing
    if not ok and len(levels) > TRAINING_FLAG_SYMBOLS:
        _, offset, reference = second
        ok, levels, data, fcs, references = demodulate(ring, start, step, offset, start_level, reference)
    if not ok:
        return None, None, history, 1, 1
    time = (start + offset) & 0xFFFFFFFF

    # duplicate rule
    for old_fcs, old_time in history["records"][stream]:
        if old_fcs == fcs and abs(signed(time - old_time, 16)) <= 8:
            return None, None, history, 0, 1

    # carrier refinement: the turns over 64 and 256 samples count the whole cycles of the one over 512
    early = references[0]
    turn = turn_angle(early, references[1])
    for scale, later in ((4, references[2]), (2, references[3])):
        turn *= scale
        turn += signed(turn_angle(early, later) - turn, 16)
    step = signed(step + ((turn + 256) >> 9), 16)

    burst = {
        "stream": stream,
        "time": time,
        "step": step,
        "symbols": len(levels),
        "levels": levels,
        "start_level": start_level,
    }
    burst["time"], burst["step"], burst["amplitude"] = canceller.locate(ring, burst, gain_hist, gain_delay)
    time = burst["time"]
    amplitude = canceller.mantissa_of(burst["amplitude"])
    exponent = 15 - gain_at(gain_hist, stream, gain_delay, time)

    # Doppler fields from the final carrier, in steps of 37.5 Hz
    eighths = (burst["step"] + 32) >> 6
    doppler = clamp((eighths + 4) >> 3, -13, 13)
    fine = clamp(eighths - 8 * doppler, -4, 3)
    word0 = (stream << 30) | (pass_ << 28) | (start_level << 27) | ((doppler & 31) << 19)
    word0 |= ((fine & 7) << 16) | (exponent << 12) | amplitude
    record = [word0, time]
    for w in range(3):
        value = 0
        for bit in data[32 * w:32 * w + 32]:
            value = (value << 1) | bit
        record.append(value)

    records = history["records"][stream]
    records.append((fcs, time & 0xFFFF))
    del records[:-HISTORY_DEPTH]
    return record, burst, history, 0, 1

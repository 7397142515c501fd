Decoder and canceller
~~~~~~~~~~~~~~~~~~~~~

``aisrx_decoder`` takes one candidate of one stream a call, demodulates the
burst from the ring, checks the frame and, for a new good frame, has
``aisrx_canceller`` locate the burst exactly, re-modulate it and subtract it
from the ring, then pushes the record as it pulses ``dec_done``. Both units are idle, with their
clocks gated, between calls. All arithmetic is integer, and the model
(``model/aisrx/decoder.py`` and ``model/aisrx/canceller.py``) follows the RTL
bit for bit, so this section gives the algorithm once for both.

Phases are 16-bit words in units of 2^-16 cycle throughout. The carrier step
of hypothesis h is 512 h a sample (300 Hz is 1/128 cycle a sample at
38.4 kS/s), and a residual step of 64 is 37.5 Hz.

Candidate choice
^^^^^^^^^^^^^^^^

The decoder reads the 2 span + 1 words of stream s from the candidate table,
one at a time, and keeps the largest metric among the valid words that are not
residues of a burst taken earlier in the block, with ties to the lowest index.
A taken candidate is remembered by its lag and index (five slots a stream,
cleared at pass 1, enough for every decode of a hop but the last), so the
residue test compares candidate lags (within 2, which is 4 samples) and
indices (within 1). The second candidate
word and the candidate's polarity bit are not used, because the decoder finds
the start level itself. When the start flag of a candidate fails, the decoder
scans the table again and decodes the best remaining candidate in the same
call (see Frame checks).

Demodulation
^^^^^^^^^^^^

The burst is read through a one-word cache, one sample at a time in the order
each step needs, and every sample passes a three-stage derotator. The origin is
T0 = B + 2 lag, and sample m = n - T0 is derotated by the phase step x m.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Step
     - Samples (m)
     - Computation
   * - Coarse carrier
     - 8..87
     - sum of x(m + 16) x*(m) for m = 8..71, without derotation. The training
       sequence repeats every four symbols, so the angle of the sum (CORDIC,
       inputs shifted right by 6) is 16 samples of carrier. The residual
       (angle - 8192 h, as signed 16 bits, + 8) >> 4 is added to 512 h to give
       the step.
   * - Start level, start and carrier correction
     - 4k + d, k = 0..32, d = -2..2, then d\* + c, c = -16, -8, 8, 16
     - for each d and each start level, the sum of the derotated samples at
       the 33 symbol boundaries of training and start flag, each turned back by
       its known lattice point (a multiple of 90 degrees). The best d, d\*, is
       tried again at the four shifts c, in that order. The largest magnitude
       wins (level 0 before level 1, ties keep the first) and gives the start
       level and the start T1 = T0 + c (c = 0 for d = -2..2). Of the winner,
       the sums over boundaries 0..16 and 16..32 lie 64 samples apart, and the
       step gains (a2 - a1 as signed 16 bits, + 32) >> 6, with a1 and a2 their
       CORDIC angles.
   * - Timing
     - d + m from T1, m = 0..127, d = -2..2
     - for each d, the sum of the samples derotated by step (d + m) + s p(m),
       where p(m) is the GMSK phase of training and start flag at start level 1
       (the canceller's modulator on those 32 levels) and s is +1 for level 1
       and -1 for level 0. The largest (sum >> 6) squared, real plus
       imaginary, wins, ties keeping the earlier d. The decoder's time stamp is
       T = T1 + d and the phase reference starts at that sum >> 7. The
       second largest, by the same rule, is kept as the runner-up with its
       own d and reference.
   * - Detector
     - 4k + d + 1 .. 4k + d + 4 from T1
     - for symbol k, the four samples are summed, turned back by the lattice
       point reached so far, and the level is 1 when Im(sum x conj(ref)) >= 0.
       The lattice point then moves by +1 or -1, and the reference follows the
       boundary sample 4k + d + 4, turned back by the new point, as
       ref += (u - ref) >> 3.
   * - Carrier refinement
     - none
     - the angles a64, a256 and a512 of ref(k) x conj(ref(23)) for k = 39, 87
       and 151, 64, 256 and 512 samples apart (products >> 11, saturated to 16
       bits). Each shorter turn fixes the whole cycles of the next:
       t = 4 a64, t += (a256 - t as signed 16 bits), t = 2 t,
       t += (a512 - t as signed 16 bits). The step that the canceller starts
       from gains (t + 256) >> 9.

An overlapping burst pulls each estimate in its own way. Its training
sequence also repeats every 16 samples, so it adds its own term to the lag-16
sum in proportion to its power. A burst 6.5 dB below, 1.8 kHz away, moves the
coarse step by 50 to 85 Hz, and with that burst present the detector fails
beyond about 50 Hz. The correction from the two lattice halves is a
first-order estimate with the known training removed, in which the other
burst enters only through cross terms that average out over 64 samples. It
leaves a few hertz.

The training repeats every 16 samples, and 8 samples on it looks like the
training of the other start level, so a lane's correlation has sidelobes at
those lags. The other burst of an overlapping pair can lift a sidelobe of the
stronger burst above its peak by 10 to 20% through its cross terms, and the
neighbouring hypotheses are often pulled the same way. The shifts c bring the
decoder back to the start from such a lag. They decide only between whole
preambles that differ in a few lattice points, so the margin between the true
start and the sidelobe can be a few percent. When the start flag then fails,
the next candidate of the table usually holds the burst at its own lag.

The lattice sum uses one sample a symbol, and one sample of timing error
costs it only about 5% in magnitude, so a burst 8 dB below can move its
largest d by a sample. The timing search therefore correlates every sample of
training and start flag with their whole waveform, whose peak is sharper and
which averages the other burst over four times as many samples. The detector
still decodes a frame one sample off, but a canceller that subtracts the
burst one sample off leaves about a tenth of its power in the ring, enough to
lose the weaker burst in the next pass. The canceller's location below fixes
the final start on the whole burst.

Even the whole waveform can leave the two best offsets within a fraction of
a percent of each other when the other burst is 6.5 dB below. In the bench's
``timing`` case a burst starting at sample 186 gives a power of 7,163,848 at
185 and 7,158,001 at 186. From 185 the frame passes its start flag and fails
at symbol 151, and from 186 it decodes. For this reason the decoder keeps the
runner-up offset and demodulates the frame once more from it when the first
attempt fails after the start flag (see Frame checks).

The turn over 512 samples alone is exact only within 37.5 Hz of the step it
starts from. The turn over 64 samples covers 300 Hz, more than the 175 Hz of
step error at which the detector still decodes a lone frame, and each step
up in span needs its shorter angle within 45 and 90 degrees, which noise at
the decoding threshold keeps.

Magnitudes are max(M, M - M/8 + m/2) of the larger (M) and smaller (m)
absolute component, with truncating shifts. The CORDIC (``aisrx_cordic``, one
in each unit) takes inputs of up to 20 bits and runs 14 vectoring rounds on
22-bit values after turning the input by 180 degrees when its real part is
negative. Its angle table is 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41,
20, 10, 5, 3, 1.

The derotator takes its cosine and sine from a quarter-wave table of 33
entries, round(256 sin(2 pi r / 128)) for r = 0..32, addressed by the 7-bit
index ((phase + 256) >> 9) mod 128. The entries span -256..256 (10 bits
signed), and a derotated sample is (x c + ...) >> 4. For the carrier step the
same multipliers form x(m + 16) x*(m), with the earlier sample in place of the
table. The timing search adds p(m) from a table of 128 phases to the carrier
phase in a register, which is exact for the same reason as the canceller's
held modulator phase.

Frame checks
^^^^^^^^^^^^

Bits are NRZI-decoded from the levels (a bit is 1 when the level repeats, with
the start level before symbol 0). Symbols 24 to 31 must give the start flag.
From symbol 32 the bits are destuffed (a bit after five ones is dropped and
must be 0) and run through the HDLC CRC until 112 bits are collected. A stuffed
zero after the last of them is dropped, then eight bits must give the end flag,
and the CRC residue must be 0xF0B8. A start flag that fails for the first
time in a call means a wrong start, so the decoder takes the best candidate
left after the residue test (the failed one is now taken) and decodes it from
the coarse carrier on.

A frame that fails after its start flag has passed (stuffing, end flag, CRC,
or no end flag by symbol 173) is more likely a timing error of one sample.
The detector then runs once more on the same candidate, start level and step,
from the runner-up d of the timing search with the runner-up's reference. A
frame that passes this time goes on exactly as any good frame (duplicate
rule, carrier refinement, location and record), and T = T1 + d takes the
runner-up's d. The timing retry is made at most once a call, also when the
frame came from the retried candidate.

Any other failure (a second start flag, a failed timing retry), and a
candidate retry that finds no candidate, ends the call with one ``crc_fail``
pulse, no record and no cancellation, and lets the next pass run. The channel
levels of a good frame (152 to 174 symbols) go to the canceller.

Amplitude estimate and cancellation
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The canceller re-modulates the burst from its levels with unit amplitude. The
phase at burst sample m = 4q + r is ::

  pi/2 (a(0) + ... + a(q - 2)) + a(q - 1) P(r + 4) + a(q) P(r) + a(q + 1) P(r - 4) + step m

where a(j) is +1 or -1 for level 1 or 0 (0 outside the burst) and P is the
phase pulse of GMSK BT 0.4 at sample offsets -4..7 from the start of its
symbol, in units of 2^-16 cycle (pi/2 = 16384):

.. list-table::
   :header-rows: 1

   * - offset
     - -4
     - -3
     - -2
     - -1
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - P
     - 2
     - 22
     - 156
     - 706
     - 2163
     - 4780
     - 8192
     - 11604
     - 14221
     - 15678
     - 16228
     - 16362

P is 0 before the table and 16384 after it (the error is 2 units at most), so
only three symbols need the table and the older ones add a quarter turn each.
The unit burst u(m) comes from the same sine table as the decoder's.

The estimate correlates samples 96 to 607 of the burst with u, the 512
samples after the training sequence. The trial pass starts the modulator at
sample 96: the quarter turns of symbols 0 to 22 sum to 2p - 23, which is 1 or
3 modulo 4 as the number p of high levels among them is even or odd, and the
carrier has turned 96 steps. Each
product x conj(u) is scaled by 2^-(g(n) - g(T)), where g(n) is the gain history
slot of sample n and the difference is limited to -7..7, so a burst that
crosses a gain step is measured at the gain of its first sample. The sum >> 13
is the estimate E, in 1/16 ring LSB, 23 bits signed.

The canceller locates the burst with three such correlations, at the
decoder's T and at T - 1 and T + 1, each with its own g(T). They share one
pass over the ring. The pass reads from T - 1, the main pipeline correlates
u(m) with x(T + m), and a trial correlator beside it takes x(T - 1 + m) and
x(T + 1 + m) with the same u(m), one in the cycle that the sample enters and
the other in the next. The start whose E has the largest power
(real squared plus imaginary squared, in full, ties keeping T, then T - 1)
wins. The amplitude multiplier and the refinement's multiplier beside it
form the squares, each from three slices (9 unsigned bits, 9 unsigned bits
and the signed top 5), so the powers take no multiplier of their own.

The sums S1 and S2 over samples 96..351 and 352..607 of that trial are each
refined before use. A second burst under this one adds to each sum a term
that no correlation with this burst alone removes. Its envelope is constant,
though. With the right amplitude a, the residual power e = |x - a u|^2 then
varies only as the second burst allows, while an error d in a makes it swing
with Re(conj(d) w), where w = x conj(u) - a is the residual seen through the
model. The refinement fits e - mean(e) on w over the half's 256 samples by
least squares, taking the real and imaginary parts of w as uncorrelated and
of equal power, and moves a by the result. It needs five sums a half, which
the trial pass gathers for all three starts from p = x conj(u) in 1/4 ring
LSB (the product scaled by its gain shift, >> 6, saturated at +-1,023) and
the sample power |x|^2 in ring LSB squared (scaled by twice the gain shift,
saturated at 65,535):

  M1 = sum p, M2 = sum |x|^2, M3 = sum |x|^2 p, M4 = sum p^2, M5 = sum |p|^2

With a = M1 / 256, and each division by a power of two flooring,

  Y = 16 M3 - M1 (16 M2 + M5) / 256 - conj(M1) M4 / 256 + 2 |M1|^2 M1 / 2^16

  Q = M5 - |M1|^2 / 256

and the half's sum moves by 16,384 Y / Q a component, rounded toward zero
and saturated at +-(2^24 - 1). The refinement is skipped unless
64 Q >= |M1|^2 / 256, that is unless the residual holds at least 1/64 of the
half's power (a second signal within about 18 dB). The residual of a lone
burst is mostly the re-modulation's own error (phase steps of 1/128 cycle and
the sine table's rounding), which is not circular, so the fit would move its
amplitude by 2 to 5%.

In the RTL the main pipeline sums the middle trial's moments and the trial
correlator those of the two outer trials, in the same cycles as their
correlations, with every product registered before its sum. At the middle of
the window each trial's first-half moments are copied out and its sums
restart. The refinement engine then works through the three first halves
while the pass covers the second half, and through the winning trial's second
half once the powers are compared, beside the first CORDIC. It uses the
amplitude multiplier and a second one of the same size (31 by 10 bits), sums
Y in three 15-bit slices with each carry a cycle behind, and divides with a
radix-4 divider (two quotient bits a cycle). The two steps that the trial
powers and the amplitude gained by sharing both multipliers pay for it, so a
cancellation takes 7 cycles fewer than before the refinement.

The refined sums, each >> 12 and saturated at +-8191 a component, lie 256
samples apart, and the step gains the correction c = (b2 - b1 as signed 16
bits, + 128) >> 8, with b1 and b2 their CORDIC angles. The complex amplitude
is then

  A = sat((R(S1 >> 5, -224 c) + R(S2 >> 5, -480 c)) >> 16)

where R(v, a) turns v by the phase a through the sine table (256 full scale),
so each half is turned back by the correction at its middle sample, and sat
limits each component to +-8191. Its magnitude (limited to 4095) is the
record's mantissa. The subtraction uses the located start, step and A, and so
does the record.

The window leaves out the training sequence. It repeats every 16 samples, so
its spectrum is a set of lines 2,400 Hz apart, and another burst whose
carrier lies a multiple of 2,400 Hz away has its training on the same lines,
where no fit of one burst can tell the two apart. The error that remains
matters most there, because the stronger burst's residue in its own training
lies on the weaker burst's training lines and takes from the weaker burst's
lane metric in the next pass. In the residue pairs of ``model/test_overlap.py``
(2,400 Hz apart, the weaker burst starting 24 and 29 samples first, 15 to
6.5 dB down) the refined A of the stronger burst lies within 0.2 to 1.5% of
its A alone, at the same step. The least-squares sums alone left 10 to 20%
and a step 2 to 4 units off.

The carrier correction is needed because the detector's decision-directed
reference is pulled by the other burst at every snapshot. In the 80 draws of
the carrier and start cases of ``model/test_overlap.py`` its turns left the
stronger burst up to 6.4 Hz off (2.1 Hz rms), which over 700 samples turns the
re-modulated burst by up to 0.7 rad.

The powers are compared unsaturated because the estimate of a burst whose
gain falls inside it is scaled up by up to 2^7 after the step, and a
saturated component makes the comparison follow the carrier phase rather than
the fit. Turning the halves back costs only the droop of the correction
inside each half.

The subtraction rewrites every word from T to T + 4K (K symbols), reading the
word, replacing the halves that lie in the burst and writing it back with the
matching byte mask. Each sample becomes

  clamp(x - round(A u 2^(g(n) - g(T)) / 2^12), -127, 127)

with the rounding done as ((v >> (s - 1)) + 1) >> 1 for s = 12 - (g(n) - g(T)).

The subtraction does not wait for a word to leave the pipeline. A finished
word is copied into a write-back register, and the modulator goes on with the
next word while the write request waits for its grant. If the write-back
register is still full when the next word finishes, that word waits in a
result register. The pipeline has no stall, so the modulator starts a new word
only while fewer than three words lie between their first sample and their
write grant (one in the result register, one in the write-back register and
one on the port).

Residues and duplicates
^^^^^^^^^^^^^^^^^^^^^^^

The duplicate check keeps the last six records of each stream (FCS and the low
16 bits of the time stamp), which covers three passes in this hop and three in
the previous one. A good frame matches an entry when the FCS is equal and the
16-bit time difference lies within -8..8. An entry older than the previous
hop cannot meet the time condition unless its start aliases by a multiple of
65,536 samples (1.7 s), which we accept. The history is cleared only by reset.
A flush abandons the call but keeps both the history and the taken bursts.

Record
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Word
     - Bits
     - Content
   * - 0
     - [31:30]
     - stream
   * - 0
     - [29:28]
     - pass
   * - 0
     - [27]
     - NRZI start level found by the decoder (the level before the first
       training bit)
   * - 0
     - [23:19]
     - hypothesis h, signed: with e = (step + 32) >> 6 of the located step,
       h = clamp((e + 4) >> 3, -13, 13)
   * - 0
     - [18:16]
     - fine offset, clamp(e - 8 h, -4, 3), in 37.5 Hz units
   * - 0
     - [15:12]
     - 15 - g(T) at the located start
   * - 0
     - [11:0]
     - amplitude in 1/16 ring LSB. The input-referred amplitude in raw
       channelizer units is about mantissa x 2^(exponent - 3).
   * - 1
     - [31:0]
     - T, the located start, absolute index of the first training sample
   * - 2..4
     - [31:0]
     - the 96 data bits, first bit in word 2 bit 31

Interface between the two units
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The decoder holds every ``cancel_`` signal from ``cancel_start`` until
``cancel_done``. It then moves ``cancel_time`` to the located start, and holds
every signal up to its next call.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Signal
     - Width
     - Meaning
   * - ``cancel_start``
     - 1
     - one-cycle pulse
   * - ``cancel_stream``
     - 2
     - ring bank
   * - ``cancel_time``
     - 32
     - T
   * - ``cancel_step``
     - 16
     - refined carrier step
   * - ``cancel_symbols``
     - 8
     - K, 152..174
   * - ``cancel_levels``
     - 174
     - channel level of symbol k in bit k
   * - ``cancel_done``
     - 1
     - one-cycle pulse after the last write
   * - ``cancel_amplitude``
     - 12
     - mantissa, valid from ``cancel_done``
   * - ``cancel_shift``
     - 2
     - located start less ``cancel_time``, -1, 0 or +1, valid from
       ``cancel_done``
   * - ``cancel_located_step``
     - 16
     - located carrier step, valid from ``cancel_done``

Both units keep one ring read outstanding and take the data with ``rvalid``.
Each gates its own clock with a register that is set by the start pulse, by
its busy flag and by any request still in flight, so a read granted just
before the end of a call still comes home.

Cycle counts
^^^^^^^^^^^^

Measured in the unit testbench (``tests/unit/run_decoder_tb.py``, first run, at 59e4c4a),
whose ring port refuses a grant in one cycle of eight at random and returns
data two cycles after the grant.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Call
     - Cycles
     - Ring port cycles
   * - no candidate left (27 words)
     - 127 to 164
     - 0
   * - start flag failed, no candidate left for the retry
     - 3,622 to 3,682
     - 751 to 759
   * - CRC failed, also after the timing retry
     - 5,861 to 5,870
     - 1,325
   * - good frame, duplicate
     - 4,544 to 4,565
     - 1,007 to 1,011
   * - good frame, recorded and cancelled
     - 7,860 to 7,925
     - 1,879 to 1,905

The vectors of this run no longer hold a call whose start flag fails twice,
which took 6,964 cycles (1,502 ring port cycles) when the table was measured for 5afd1b0.

Of a recorded and cancelled burst, the location reads 514 samples and the
subtraction about 700, each at two cycles a sample, and the timing search
reads 640 and the lattice search 297. Jobs that step through the ring (the
lattice search, the timing search and the detector) read the next word ahead
while the cache serves the current one. A decode whose first start flag
fails spends about 3,500 cycles more on it, and a frame that fails after its
start flag about 1,300 more on the timing retry. In the bench's ``history`` run a
decode with cancellation takes 7,533 cycles more than an empty decode (at ee2dd2f), so the
tail of a hop (Hop and cycle budget) holds the first FFT and even a retried
decode. A hop with twelve cancelled bursts uses about 23,000 ring port cycles
for decoding and cancellation, 9% of the 256,000. Both derotators spend two cycles a sample on two multipliers, and the
detector forms its two products on one multiplier, which costs about 700
cycles a burst against four multipliers each. The trial correlator of the
location uses four multipliers for its two starts. Every added detector stage costs 174
cycles a burst, while an added canceller stage costs only a few cycles,
because the write-back register hides the pipeline depth.

Size and timing
^^^^^^^^^^^^^^^

The flow's synthesis in run 034, of the RTL at 59e4c4a (Yosys on the sky130hd ss, 1.60 V, 100 C
library, with ``$lcu`` cells mapped by Yosys's Kogge-Stone file
``+/choices/kogge-stone.v``, ``synth`` with ``-noabc`` and ABC mapping to the
library once at the end) gives each module, without its submodules:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Module
     - Cells
     - Flip-flops
     - Area (um2)
   * - ``aisrx_decoder``
     - 30,652
     - 3,285
     - 196,058
   * - ``aisrx_canceller``
     - 20,896
     - 1,879
     - 128,582
   * - ``aisrx_canceller_trial``
     - 6,361
     - 328
     - 35,231
   * - ``aisrx_cordic`` (one in each unit)
     - 1,626
     - 65
     - 9,339

The paths below come from an earlier synthesis of the two units alone.

We time the netlists in OpenSTA with an ideal 13.02 ns clock, 0.4 ns of
uncertainty and a 5% late derate, after buffering every net above a fanout of
12 as placement would. A data path should take at most 9.5 ns, which leaves
room for wires and the buffers that placement adds. Note that the adder map
does not guarantee a prefix adder in the netlist. ABC still rebuilds many
adders as ``maj3`` ripple chains (about 0.9 ns a bit at this corner) because
its own delay estimate says they fit the clock. If ``synth`` runs its internal
ABC pass, it undoes the Kogge-Stone structure entirely. We therefore still cut
every sum wider than about 12 bits into registered slices.

The canceller takes its gain slot and ring address from running counters
rather than from sums on the sample index, and reads the start gain from two
registers on the free-running clock (its own clock is still stopped when the
decoder sets ``cancel_time``). The estimate sums are kept in four 9-bit
slices with each carry one stage behind, so the amplitude is ready three
cycles after the last product. Its multiplier operands are chosen when a
sample enters the pipeline. The decoder registers each candidate word before
the metric compare, which adds one cycle to the scan.
It also registers the record's Doppler, fine offset and exponent in its last
state and pushes the record with ``dec_done``, a cycle after the canceller
finishes, because the message output sits on the far side of row M.

The timing search registers the power of each offset before it is compared
with the best and the runner-up, so the adder and the two comparators lie in
separate stages. The runner-up holds its power, its d and its reference
(sum >> 7, 14 bits), the same as the best. A timing retry copies the
runner-up's d and reference over the best's and waits until the derotator is
empty before the detector starts again, so no sample of the failed frame
reaches the new symbol sums.

The canceller adds its two products in 12-bit halves. The high half, with the
carry of the low half, is formed one stage later. It also registers the
modulator phase sum before the sine table. This is exact because a sample
enters the pipeline at most every second cycle, so the modulator state has
settled for one cycle before its phase is used.

.. list-table:: Worst register-to-register paths
   :header-rows: 1
   :widths: 22 40 19 19

   * - Module
     - Path
     - Before (ns)
     - Now (ns)
   * - ``aisrx_canceller``
     - products to their sum (``p2_*_product`` to ``p3_real``)
     - 15.7
     - 8.3
   * - ``aisrx_canceller``
     - phase to sine table (``mod_r`` to ``p1_cos``)
     - 11.6
     - 8.6
   * - ``aisrx_canceller``
     - multipliers (``p2_real_valid`` to ``p2_sin_product``)
     - 11.5
     - 12.1
   * - ``aisrx_canceller``
     - carrier phase (``carrier_phase``)
     - 9.0
     - 9.4
   * - ``aisrx_decoder``
     - detector partial products (``symbol_real`` to ``partial_high``)
     - 14.3
     - 14.3
   * - ``aisrx_decoder``
     - CORDIC step (``cordic_round`` to ``cordic_y``)
     - 14.2
     - 14.2
   * - ``aisrx_decoder``
     - search sums (``p3_real`` to ``level0_real``)
     - 14.1
     - 14.1
   * - ``aisrx_decoder``
     - detector products to turn and decision (``product`` to ``turn_imag``)
     - 13.1
     - 13.1

Both columns use the Kogge-Stone map. Without it the same netlists gave
21.1 ns (canceller) and 20.0 ns (decoder). The run-to-run spread of ABC is
about 0.5 ns on these paths.

Neither module meets the 9.5 ns limit yet. In the canceller only the two
14 by 10 bit multipliers are left. They need their partial products
registered and summed in slices, as the decoder's detector already does with
``partial_high`` and ``partial_low``. In the decoder the remaining paths are
the detector partial products, the CORDIC step, the 20-bit search sums, the
detector product sum, the reference update (``last_imag`` to
``reference_imag``), the magnitude (``final1_real`` to ``ordered1``), the
job counter (``job_m``) and the lag-16 sums. Each of these needs its adder cut
into slices of about 12 bits.

The decoder shifts each level in at bit 173 and pads with zeros during the
carrier turn until symbol k sits in bit k, which removes the indexed write
of the 174-bit level register. The record history (six entries of 33 bits a
stream, 792 flip-flops) is the largest store left.

Verification
^^^^^^^^^^^^

``model/test_decoder.py`` builds bursts with the floating-point modulator of
``model/aisrx/ais.py``, passes them through the capture path (gain, 12-bit
channelizer output, rounding to 8 bits) into a ring, and checks bits, CRC,
time stamp, start level, hypothesis, the channel levels, the residue after
cancellation, the residue exclusion, the duplicate rule and a corrupted FCS.
It also decodes a strong burst with a second one 9.5 dB weaker, 10 samples
later and 3 kHz away, at eight carrier phases of the weaker one. The strong
burst must keep its step within 5 Hz, its fine offset and its level within 10%
of the burst alone, and the weaker one must be found in pass 2. With
``--wrong-input`` it moves the candidate lag by 20 samples and must fail.

``model/test_overlap.py`` runs the whole receiver model on pairs on one
stream at ``THRESHOLD`` 1,000 and gain word 8 without noise. The carrier case
has a burst at ring amplitude 80 and -600 Hz from sample 215 with one 6.5 dB
below at +1,200 Hz from sample 203, and the start case one at 75 and
+2,700 Hz from sample 198 with one 8 dB below at -2,100 Hz from sample 206
(40 draws each, random data, carrier phases and start levels). The three
sidelobe cases run at ``PASSES`` = 2 with given data, phases and levels, and
put the lanes' best candidate for the stronger burst 16 samples late, 15
early and 9 early. The timing case is the pair of the bench's ``timing``
case. Random pairs put the stronger burst at 75 to 85, the weaker 6.5, 8, 9,
12 or 15 dB below, their hypotheses at least 6 apart and both trainings 44
to 100 samples into the block, 400 draws a level from each of three seed
bases (20,000, 50,000 and 80,000 plus the draw, with the case seeded at
30,000, 60,000 and 90,000 plus the draw). The residue pairs are the bench's
``residue`` pairs with the weaker burst 15, 9 and 6.5 dB below, at
``THRESHOLD`` 1,000, 5,000 and 9,000, which each weaker burst passes alone.
The margin pairs are 100 random pairs at each of 15, 9 and 6.5 dB (first,
second and third seed base) with ``THRESHOLD`` at 0.9 of the weaker burst's
lane metric measured with it alone. Every burst must be recorded at its
hypothesis, fine offset 0, its first training sample and a level within 10%
of 16 times its amplitude, the stronger in pass 1 and the weaker in pass 2.

.. list-table:: ``model/test_overlap.py`` at 5efec5d, in passes 1 and 2
   :header-rows: 1
   :widths: 60 40

   * - Draws
     - Both recorded
   * - carrier case, 40
     - 40
   * - start case, 40
     - 40
   * - sidelobe cases, 3
     - 3
   * - timing case, 1
     - 1
   * - residue pairs, 6
     - 6
   * - random pairs, 6.5 to 15 dB, 400 a level from each of three seed bases
     - 5,999 of 6,000
   * - margin pairs, 100 at each of 15, 9 and 6.5 dB
     - 300

The one random pair that misses is draw 234 at 6.5 dB of the third seed
base, and the test lists it. The decoder fails its stronger burst in pass 1,
from the lanes' best candidate (two samples before the start) and from the
candidate retry, so both bursts are recorded one pass late. Nothing has been
cancelled by then. In the residue pairs the stronger burst's residue changes
the weaker burst's lane metric in pass 2 by -1.4% to +3.3% of its metric
alone.

Three bursts on one stream are harder, and the test reports them without a
limit. With bursts at 70, 34 and 18 (-900, +1,500 and -3,000 Hz, from samples
180, 200 and 190) it recorded all three in 37 of 40 draws, the first in 39,
the second in 38 and the third in 37.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Burst
     - Estimated residual
     - Residue
   * - start level 1, h = 0, on grid
     - 0.0 Hz
     - -35.5 dB
   * - h = +5, +150 Hz
     - 150.0 Hz
     - -35.3 dB
   * - h = -7, -150 Hz
     - -150.0 Hz
     - -33.4 dB
   * - h = +13, +80 Hz, candidate 2 samples late
     - 80.3 Hz
     - -34.9 dB
   * - h = -13, -120 Hz
     - -120.1 Hz
     - -34.8 dB
   * - gain step of -6 dB inside the burst
     - 59.8 Hz
     - -34.0 dB
   * - gain step of +6 dB inside the burst
     - -39.8 Hz
     - -35.2 dB
   * - start half a sample off the grid
     - 19.3 Hz
     - -15.3 dB
   * - noise at 23 dB SNR
     - -100.2 Hz
     - -23.1 dB

The test requires -15 dB for bursts on the sample grid without noise and
-10 dB otherwise. A start between samples is the weak case, because the
canceller has no fractional timing.

``tests/unit/decoder_tb.sv`` runs both units against vectors written by
``tests/unit/decoder_vectors.py`` (seven bursts on four streams, each
decoded at passes 1, 2 and 3 and then again as a duplicate). Grants stall at
random. Every call must match the model in ``dec_next``, ``crc_fail``, the
record and the whole ring bank afterwards. After the vectors the testbench
flushes a decode in progress and then resets the core in the middle of
another. In both cases every request and pulse must stop within 16 cycles and
stay low for 200 more, and a decode started afterwards must finish.

The testbench runs twice. The second run (``+slow_port``) also refuses the
canceller's port for 8 cycles in every 64, which fills the write-back and
result registers. Only this run reaches the result register, and an assertion
in the canceller stops the simulation if a finished word would overwrite it.
The runner writes the vectors under ``build/unit/decoder/``, builds the
testbench in Verilator with a behavioural model of the clock-gate cell
(the kit's cell has no model that Verilator reads) and exits with 1 on any
failure::

  python3 tests/unit/run_decoder_tb.py

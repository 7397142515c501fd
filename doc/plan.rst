=============================
Mushroom-AISRX specification
=============================

``aisrx`` receives long-range AIS bursts (message 27 on channels 75 and 76)
for the payload ASIC. The channelizer gives it four complex streams, two
antennas on both channels, at 38.4 kS/s, and takes back one gain word per
stream. The block keeps the last 1,024 samples of every stream in a ring.
Once per hop of 128 samples it searches one 256-sample block of each stream
for the training sequence and start flag over 27 Doppler hypotheses, decodes
each detection, subtracts the re-modulated burst from the ring and searches
the block again, up to three passes. Decoded records leave on a 32-bit
valid/ready stream. Configuration, the reference spectra and the counters
sit behind an AXI4-Lite slave.

The block runs at 76.8 MHz (8,000 times the 9.6 kbit/s symbol rate) in
sky130hd and is built as one flat level named ``aisrx``. Ports, registers and
everything else seen from outside are specified in the interface document.
This document gives the design, its sizes and margins, the floorplan and the
clocking.

Data flow
---------

A sample enters through ``aisrx_capture``, is rounded to 8-bit I/Q and is
written into its stream's ring bank. At each hop boundary the scheduler picks
the block of every stream, the single forward FFT turns it into a 256-bin
spectrum in the two spectrum banks, and the correlation lanes search it, one
hypothesis of one stream per job. Each lane writes its best peak into the
candidate table. The decoder takes the strongest candidate that is not a
residue of a burst already taken, demodulates it from the ring and checks its
CRC. A good burst becomes a record and is cancelled from the ring, and the
stream goes round again.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Job
   * - ``aisrx_capture``
     - capture registers, rounding to 8 bits, ring writes, sample counter,
       hop boundary, automatic gain and gain history
   * - ``aisrx_ring``
     - four 512x32 banks, one a stream, and the arbiter of port 0
   * - ``aisrx_fft``
     - 256-point radix-4 forward FFT of one block into the spectrum banks,
       in place
   * - ``aisrx_spectrum``
     - two 512x32 banks, bins split by parity, port 0 for the FFT, port 1
       for the lanes
   * - ``aisrx_lane`` (``LANES`` = 2)
     - one job (stream, hypothesis, pass) with its own 256x32 scratch bank
   * - ``aisrx_radix4``
     - radix-4 datapath, one copy in the FFT and in each lane, 13 cycles or fewer
       from first operand address to last written result
   * - ``aisrx_refcand``
     - one 512x32 holding the four reference sub-spectra and the candidate
       table
   * - ``aisrx_sched``
     - hop timing, job queue over streams, hypotheses and passes, busy-cycle
       and overrun counters
   * - ``aisrx_decoder``
     - candidate choice, coherent GMSK demodulation, NRZI, destuffing, flags,
       CRC-16, duplicate check, records
   * - ``aisrx_canceller``
     - re-modulates a decoded burst and subtracts it from the ring
   * - ``aisrx_msgout``
     - record FIFO and the ``msg_`` stream
   * - ``aisrx_regs``
     - AXI4-Lite slave, registers, reference and candidate windows, interrupt
   * - wrappers
     - ``aisrx_sram_512x32``, ``aisrx_sram_256x32``, ``aisrx_clock_gate``,
       ``aisrx_reset_sync``, the only modules that instantiate kit cells

Hop and cycle budget
--------------------

A sample arrives every 76.8 MHz / 38.4 kS/s = 2,000 cycles, so a hop of 128
samples is 256,000 cycles. In the worst case every stream runs three passes
over 27 hypotheses, which is 4 x 27 x 3 = 324 lane jobs, or 162 a lane at
two lanes.

A lane job is three radix-4 stages of 256 operands followed by the combining
pass, 964 cycles from its start pulse to ``done``. Its two candidate writes
can wait for the reference reads of a lane started near its end, so a job
takes at most 1,220 cycles (see Lane job), and an RTL assertion holds every
job to that.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Cycles
   * - 162 jobs a lane at 1,220 cycles
     - 197,640
   * - first FFT, decoding and cancellation after the last pass, gaps
     - at most 13,400
   * - worst hop
     - at most 211,040
   * - specification limit (``FIGURE hop_cycles``)
     - 230,000

The limit leaves 26,000 cycles (13 samples) before the next hop boundary
would find the hop still busy, and the worst hop stays 18,960 cycles below
it. The unit figures measured so far are 962 cycles a lane job, 1,059 for the
FFT and 7,533 for a decode with cancellation (the bench's ``history`` run,
against an empty decode, which the run holds to 8,000). With those the worst
hop is 162 x 962 + 1,059 + 7,533 = 164,436 cycles plus gaps. A decode whose
first candidate fails its start flag tries a second one, which adds about
3,500 cycles, and a frame that fails after its start flag is demodulated once
more from the runner-up timing offset, which adds about 1,300 cycles
(Decoder and canceller). The tail item holds a last decode that needs both,
about 7,533 + 3,500 + 1,300 + 1,059 = 13,392 cycles. The workload case, in
which all 324 jobs run, measures 165,666 cycles.

The queue runs across streams and passes without a barrier. Pass p+1 of a
stream waits only for its own decode, cancellation and FFT while the lanes
work on other streams, so the FFT (1,059 cycles a stream and pass, plus
ring stalls) is hidden behind lane work except for the first one of the hop. Lanes are
started at least 300 cycles apart. A lane's first stage reads the spectrum
and the reference for 256 cycles, so two lanes never read them in the same
cycle, and 324 starts at 300 cycles (97,200) do not limit the hop. Hop time
falls as 1/``LANES`` until the single decoder, which takes the twelve decodes
of a full hop one after another, bounds it. At three lanes the lanes still
bound it: the first FFT and nine lane jobs (at most 12,039 cycles) and twelve
decodes at the ``history`` run's 8,000 give 108,039 cycles plus gaps, below
the lanes' 108 x 1,220 + 13,400 = 145,160, and twelve decodes with the
candidate retry (about 11,000 cycles each) would still stay below it. Twelve
that also need the timing retry (about 12,400 cycles each) would not, at about
160,800 cycles. The workload case measures 113,754 cycles at three lanes,
0.69 of its 165,674 at two (at 59e4c4a).

Searching a block
-----------------

The training sequence (24 symbols) and the start flag (8 symbols) span 32
symbols, or 128 samples. The search correlates every block with this
reference at every lag and every hypothesis, in the frequency domain.

Why four sub-spectra
~~~~~~~~~~~~~~~~~~~~

Hypotheses are 300 Hz apart, so after the nearest one a burst can still be
150 Hz off. Over the 3.33 ms of the reference that turns the phase by half a
cycle, and a coherent correlation over the whole reference loses
20 log(sinc(0.5)) = 3.9 dB. We split the reference into four sub-segments of
8 symbols (32 samples). The same offset turns each sub-segment by only 45
degrees, a loss of 0.2 dB, and the product of neighbouring sub-segment
correlations c\ :sub:`j` c\ :sub:`j+1`\ * carries the rotation as a phase common
to every term. This differential combining needs each c\ :sub:`j` on its own.
One inverse transform of X(k) conj(R(k)) with the whole reference gives only
c\ :sub:`0` + c\ :sub:`1` + c\ :sub:`2` + c\ :sub:`3`, which is why the
reference is held as four 64-bin sub-spectra R\ :sub:`0` to R\ :sub:`3`.

Bins, products and the inverse transform
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 256-point FFT of a block has bins of 38,400 / 256 = 150 Hz. Hypothesis h
(-13 to 13, 300 Hz steps, plus and minus 3.9 kHz) is a shift of 2h bins, so a
shift keeps bin parity and every lane read of bin k stays in bank k mod 2. A
lane takes the 64 bins k = -32 to 31 around the hypothesis carrier, plus and
minus 4.8 kHz, which hold nearly all of the GMSK burst's energy at BT 0.4.
For each sub-segment j it forms

   P\ :sub:`j`\ (k) = X((k + 2h) mod 256) conj(R\ :sub:`j`\ (k))

which gives 4 x 64 = 256 products, exactly one scratch bank, sub-segment j in
words 64j to 64j + 63. The last three radix-4 stages of a 256-point transform
work on four independent groups of 64 points, so running them over the whole
scratch performs the four 64-point inverse transforms in 807 cycles. The
first of those stages takes its operands straight from the multiplier, and no
separate pass writes the products.

Lags
~~~~

The 64 bins span 9.6 kHz, so the output of a 64-point inverse transform is
spaced 1 / 9.6 kHz = 104 us apart, one symbol or 4 samples.
c\ :sub:`j`\ (m), m = 0 to 63, is the correlation of sub-segment j at lag 4m
samples from the block start B, and the 64 lags cover the 256-sample block
circularly. The reference is 128 samples long, so it lies inside the block
without wrapping only for lags 0 to 127. Those are the 32 valid lags m = 0 to
31. The next hop's block starts 128 samples later, so every sample is the
training start of exactly one block's valid lags. A strong burst, and a burst
left in the ring, can also pass ``THRESHOLD`` in other blocks through its
training alone. That decode fails, counts in ``CRC_FAILS`` and takes a pass.
The decoder's lattice search can move the start 8 or 16 samples either way of
the candidate's lag, its timing search 2 more and the canceller's location
one more, so a burst that starts within 19 samples of a block edge may be
recorded by either hop, once.

Half lags
~~~~~~~~~

With lags a symbol apart, a burst that starts midway between two lags loses
about 2 dB. Each c\ :sub:`j` is therefore also evaluated at the half lags
m + 1/2 before combining. Linear interpolation is never larger than the
larger of its two neighbours, so it could never put the peak at a half lag.
We use four taps instead, (9 (c(m) + c(m+1)) - c(m-1) - c(m+2)) / 16, with
c(-1) = c(63) because the transform is circular. A polarity then has 64
points, 2 samples apart, numbered by ``lag_half`` (start = B + 2 ``lag_half``).

Both NRZI polarities
~~~~~~~~~~~~~~~~~~~~

NRZI sends a zero as a change of level. The alternating training bits give a
level pattern that repeats every four symbols, two at one level and two at
the other, so the training sequence sent from the other starting level is the
same pattern moved by two symbols. The flag is not a moved copy. Searching one
polarity therefore misses such bursts or reports them 8 samples late. Every
job searches both. Sub-spectrum 3 (the flag) holds both flag polarities, and
polarity 1 takes the training correlations two lags later:

* polarity 0: A(m) = c\ :sub:`0`\ (m) c\ :sub:`1`\ \*(m)
  + c\ :sub:`1`\ (m) c\ :sub:`2`\ \*(m) + c\ :sub:`2`\ (m) c\ :sub:`3`\ \*(m)
* polarity 1: A(m) = c\ :sub:`0`\ (m+2) c\ :sub:`1`\ \*(m+2)
  + c\ :sub:`1`\ (m+2) c\ :sub:`2`\ \*(m+2) + c\ :sub:`2`\ (m+2) c\ :sub:`3`\ \*(m)

The peak is taken over 2 polarities x 64 points. Ties go to the lowest
(polarity, lag). Both polarities come out of one job, so the job count and
the budget above do not change.

.. include:: units/search.rst

The searched block in the ring
------------------------------

Hop k starts at the boundary after sample N (with (N + 1) mod 128 = 0). Its
block starts at B = N - 895 and covers B to B + 255. During the hop the
samples N + 1 to N + 128 arrive and take the ring slots of N - 1023 to
N - 896, so everything from B to N stays intact for the whole hop. A pass
reads and writes as far back as B - 19 (a start moved back 16 samples by the
lattice search, 2 by the timing search and 1 by the location, whose trial
pass reads one sample before the decoder's start). At the nominal rate sample
N + 110 takes that slot 220,000 cycles into the hop, after the worst hop of
211,040 cycles. Strobes may also come 64 cycles apart, and then samples N + 1
to N + 127 take the slots of B - 128 to B - 2 within the first 8,128 cycles.
A burst whose training starts at the last valid lag (B + 127 =
N - 768) has 769 samples up to N. A message 27 burst from training to end
flag is 24 + 8 + 112 + 8 = 152 symbols plus at most 22 stuffed bits, at most
174 symbols or 696 samples, so it is whole in the ring.

An example with N = 10,239, where N + 1 = 80 x 128:

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Range
     - Samples
     - Ring slots
   * - overwritten during the hop
     - 9,216 to 9,343
     - 0 to 127
   * - searched block
     - 9,344 to 9,599
     - 128 to 383
   * - burst at lag 127 (696 samples)
     - 9,471 to 10,166
     - 255 to 950
   * - arrivals during the hop
     - 10,240 to 10,367
     - 0 to 127

A block placed 768 behind the newest sample would let a burst at lag 127 end
54 samples after N, and the oldest block (from N - 1023) would lose up to 115
samples to arrivals before its later passes. The canceller writes only
inside a burst, which lies between B - 19 and N. When fast strobes have
already put new samples into the slots below B, the ring drops the halves of
a canceller write that fall on them (see Arbiters), so those slots keep the
new samples, as they do in the model, which runs the hop at its boundary and
lets later samples overwrite. The decoder and the canceller's trial pass
still read the new samples there, so a decode that reaches before B, as that
of a burst starting there does, can give another record than the model's, or
none, when strobes come that fast.

Decoding, residues and duplicates
---------------------------------

A decode of stream s takes the strongest valid candidate after removing any
within one symbol (4 samples) and one hypothesis of a burst already taken in
this block, in any earlier pass, decoded or not. Those are residues of a
cancelled burst. A burst that passes its CRC is still dropped when a record
with the same FCS was made on the same stream with a start within 8 samples
(two symbols) among the stream's last six records, which cover this hop and
the previous one. Starts are kept in absolute sample time, so the check also
holds across the block boundary into the next hop. A burst heard on both antennas or both channels gives one record a
stream, because streams are decoded independently and the record carries its
stream.

A dropped duplicate is not cancelled, and a CRC failure is neither
recorded nor cancelled. In both cases the stream goes on to its next pass,
because a candidate was taken.

The gain word changes only at hop boundaries, and the gain history
(16 slots of 128 samples a stream, aligned by the channelizer's gain delay)
lets the decoder refer the level to the input and the canceller scale its
burst slot by slot.

.. include:: units/decode.rst

Control, records and registers
------------------------------

The scheduler runs every stream through its passes (FFT, one lane job per
hypothesis, decode) and gives the FFT, a free lane and the decoder each to
the waiting stream with the lowest (pass, stream). Hypotheses of a pass are
issued in increasing order. A hop boundary that finds the previous hop still
busy flushes every unit back to idle, drops their results and starts the new
hop on the new block, so late work never reaches into the next hop's
overwrites. The decoder never waits for the message stream, because a record
that does not fit the FIFO is dropped and counted.

.. include:: units/top.rst

Capture and memories
--------------------

The channelizer pins go straight into capture registers at the west edge.
The 12-bit samples are rounded and saturated to 8 bits (see Bit widths
and scaling), symmetric about zero so that the ring never holds -128. Two
samples of a stream share a ring word, so one 512x32 bank holds
1,024 samples, one slot (256 bits at 9.6 kbit/s) of burst and guard.

.. list-table::
   :header-rows: 1
   :widths: 22 12 34 32

   * - Memory
     - Count
     - Port 0 (read/write)
     - Port 1 (read)
   * - ring bank, 512x32
     - 4
     - capture writes (never stalled), FFT block reads, decoder reads,
       canceller read-modify-write
     - tied off
   * - spectrum bank, 512x32
     - 2
     - FFT, in place
     - lanes
   * - reference and candidates, 512x32
     - 1
     - lane reference reads first, then candidate writes, decoder reads and
       the register window
     - tied off
   * - lane scratch, 256x32
     - ``LANES``
     - transform writes
     - transform reads

Nine macros at two lanes cover 7 x 683.10 x 416.54 + 2 x 479.78 x 397.50 =
2,373,194 um\ :sup:`2`. The macros have typical-only timing models, so their
arcs are derated 30% in every mode and corner. Read data then appears about
0.7 ns after the falling edge at the slow corner, about 5 ns before the
capturing edge (an estimate, resting on the typical-only model). Every
``dout`` goes straight into a register in the wrapper next to the macro,
and a read presented in cycle t is valid in cycle t + 2.

The FFT works in place on port 0 of both spectrum banks. With the four bins of
one butterfly in one bank, the reads of butterfly j (cycles 4j to 4j + 3) and
its writes 9 cycles later collide in every bank order up to period 8. The
bank schedule that avoids this at the chosen butterfly latency is in the
search section, and an assertion on port 0 of both banks checks it in every
bench run.

.. include:: units/infrastructure.rst

Bit widths and scaling
----------------------

Every multiply rounds once on a Q14 coefficient (16,384 is 1.0), and every
butterfly output rounds and saturates to 16 bits after its shift. The table follows a sample from the pins to the
candidate word.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Quantity
     - Width
     - Format and scaling
   * - channelizer sample
     - 12 + 12
     - signed I and Q, after the gain 2\ :sup:`g`
   * - ring sample
     - 8 + 8
     - v = clamp((x + 8) >>> 4, -127, 127), {Q, I} with I in the low byte,
       two a word
   * - gain word
     - 4
     - g = 0 to 15, gain 2\ :sup:`g`
   * - FFT input
     - 16 + 16
     - ring sample x 2\ :sup:`7`
   * - spectrum bin
     - 16 + 16
     - {Im, Re}, four stages of >> 2, so X(k) / 2 in ring LSBs
   * - reference bin
     - 16 + 16
     - {Im, Re}, Q14, largest part 30,000
   * - product
     - 19 + 19
     - (a c + 2\ :sup:`13`) >> 14, not saturated
   * - lane stages
     - 16 + 16
     - X conj(R), then three inverse stages of >> 1, so c\ :sub:`j` is about
       (reference scale / 1024) times the correlation
   * - combining input
     - 12 + 12
     - sat12(c\ :sub:`j`\ (m) >> 2), and the same width at the half lags
   * - combined sum A
     - 26 + 26
     - three products of 12-bit values, \|A\| < 3 x 2\ :sup:`23`
   * - lane metric
     - 24
     - (max(\|Re A\|, \|Im A\|) + min(\|Re A\|, \|Im A\|) / 2) >> 4, within
       12% of \|A\| / 16, below 2\ :sup:`22`
   * - peak value in the table
     - 16 + 16
     - A >> 10
   * - sample index and time stamp
     - 32
     - samples since the core reset, wraps after 2\ :sup:`32` samples
       (31 hours)
   * - level
     - 4 + 12
     - exponent and mantissa as in the record format
   * - counters
     - 32
     - saturate at all ones

Clocks and resets
-----------------

``clk`` (13.02 ns) runs the core, and ``aclk`` (26.04 ns) runs only the
AXI4-Lite slave and the interrupt register. ``aclk`` is divided from ``clk``
outside the block with rising edges aligned, so the two are synchronous.
Signals cross between them through plain registers, timed as single-cycle
paths of 13.02 ns, with toggle handshakes (the source flips a register, the
destination keeps the last value it saw and acts on a difference). No
synchronizer sits on these paths.

Each reset port goes through ``aisrx_reset_sync`` in its own domain. The
synchronizer is three plain D flops with no asynchronous clear, so a reset
both enters and leaves the domain on a clock edge, 3 cycles after the port,
and no half-reset value can cross to the other domain. Everything behind it
uses a synchronous reset on control state only. SRAM address, data and mask
registers and data that crosses between the domains carry no reset. In test
mode the synchronizers are bypassed.

``rst_n`` resets the whole core, including the configuration registers,
which live in the ``clk`` domain. ``aresetn`` resets the AXI4-Lite slave
alone. The interface document says what each does at the ports.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 16 16 16 52

   * - Reset
     - ``clk`` cycles
     - ``aclk`` cycles
     - Needed, and why
   * - ``rst_n``
     - 8
     - 4
     - 3 ``clk`` cycles: gated units clear on their second edge, the AXI
       slave must see the core reset on an ``aclk`` edge, and the
       asynchronous port edge can lose one edge
   * - ``aresetn``
     - 16
     - 8
     - 2 ``aclk`` cycles: the slave clears on its first edge, the ``clk``
       side of the handshake sees it within one ``aclk`` cycle, plus one
       edge for the port

A synchronizer only delays the port by 3 cycles, so the logic sees a reset
for exactly as many cycles as the port was sampled low. The specified lengths
leave 5 ``clk`` and 6 ``aclk`` cycles spare. They are counted in edges, so
both clocks must run while a reset is asserted. A gated unit clears only if
its clock runs, so every clock gate enable is also set while ``core_rst_n`` is
low. The infrastructure section below lists each step.

Floorplan
---------

Macros fill about three quarters of the core and block met1 to met4, and met5
carries only the power grid, so every signal and all logic sit in channels
between the macros. Data flows from west (channelizer) to east (AXI4-Lite and
message stream). The macros stand in three rows with two main channels:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Place (north to south)
     - Contents
   * - row N
     - ring banks 1 to 3, port 0 facing south, tied-off sides at the core edge
   * - channel A
     - capture and gain at the west end under the channelizer pins, ring
       arbiter, FFT datapath on the spectrum banks' port 0, canceller and
       decoder
   * - row M
     - ring bank 0 and spectrum banks 0 and 1 (port 0 facing north, port 1
       facing south)
   * - channel B
     - lanes, facing port 1 of the spectrum banks, the reference bank and the
       scratch banks
   * - row S
     - reference and candidate bank (port 0 facing north), scratch banks
       (port 0 facing north, port 1 facing south), and the east region with
       scheduler, registers, message output
   * - south edge channel
     - no cells under the row S banks: the scratch banks' port 1 read data
       on its way round the banks; scan ports under the east region

Outline
~~~~~~~

Utilization is the standard-cell area (synthesized, with scan flops, before
the clock tree and repair) over the placeable core area, which is the core
less macros and hard keep-outs. The outline is a 1.4:1 rectangle at 46%. With
an estimated 0.40 mm\ :sup:`2` of cells and 0.1 mm\ :sup:`2` of keep-outs:

* placeable area = 0.40 / 0.46 = 0.870 mm\ :sup:`2`
* core = 0.870 + 2.373 + 0.1 = 3.343 mm\ :sup:`2`
* height = sqrt(3.343 / 1.4) = 1,545 um, width = 1.4 x 1,545 = 2,163 um

That is about 2,160 by 1,545 um of core, with macros on 71% of it. Rows N and
M are three 683.1 um macros wide (2,049 um), which leaves 111 um for the gaps
beside the macros' side address pins. Row S is 683.1 + 2 x 479.78 = 1,643 um
of macros, and the rest of its width, about 495 um after keep-outs, is the
east region.

The first synthesis at ``LANES`` = 2 measured 1.036 mm\ :sup:`2` of cells
(170,088 instances), 2.6 times the estimate and more than twice the first
locked ceiling of 72,000 cells. ABC's stock speed script gives 86,901 instances,
still above the ceiling. Most of it is in the three radix-4 datapaths (about
58,000 cells together) and the decoder (about 31,000). The same rule then gives
a core of 2,582 by 1,844 um, which the physical section below uses.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 8cae3dd, the last change being the resets of
``msg_last`` and the AXI response code that the four-state simulation asked
for. A later RTL change needs a reason from a report, a review or a failing
test. The outline is fixed from the cell area measured in run 005 after the
clock tree, 1.299 mm\ :sup:`2` of standard cells with the tree, hold and
repair buffers, by the same rule as above with that run's 0.125 mm\ :sup:`2`
of hard keep-outs (``scripts/outline.py``):

* placeable area = 1.299 / 0.46 = 2.825 mm\ :sup:`2`
* core = 2.825 + 2.373 + 0.125 = 5.323 mm\ :sup:`2`
* height = sqrt(5.323 / 1.4) = 1,950.24 um (717 rows), width = 2,730.56 um
* die = 2,750.80 x 1,972.00 um with the 10 um margin rounded up to whole
  sites (10.12 um) and whole rows (10.88 um) as the floorplan places the core,
  5,424,578 um\ :sup:`2`. The figures first declared, 2,750.56 x 1,970.24 um
  and 5,419,263 um\ :sup:`2`, left that rounding out; sign-off measured the
  larger die on run 008

The frozen RTL synthesizes to 164,506 instances, still more than twice the
ceiling, so this outline belongs to the present synthesis settings. A
synthesis study on the frozen RTL found 114,343 instances and 20% less cell
area with ``SYNTH_ARGS`` empty, ``SYNTH_OPERATIONS_ARGS`` = ``-booth`` and
``SYNTH_OPT_HIER`` = 1, at +2.18 ns of slack after synthesis (run 005 gives the
table). Reaching 72,000 needs smaller units, which is an RTL change with the
size report as its reason.

The planned size was later corrected to the design's own count. The
synthesis settings that go to sign-off give 128,640 instances at ``LANES`` =
2 (run 010), the lowest accepted lane count, and the specification's ceiling
is now twice that, 257,000 cells (sign-off's bar is 1.5 times the ceiling,
385,500). Nothing is padded or cut to approach the first estimate of 36,000.
``scripts/count_cells.py`` holds each synthesis against 128,640 and checks
that ``LANES`` = 2 comes nearest it.

From commit 58e3435 the flow synthesizes with ABC and Booth multipliers, and
from commit d934c44 with the Kogge-Stone carry map as well: 128,631 instances,
placed at +0.48 ns (run 007, ``runs/006_007_synthesis.rst``). The outline
stays as declared at the freeze, so the synthesized cells with scan flops
now fill 31.2% of its placeable area. The floorplan generator takes the
outline as given, and the floorplan check holds the placed core to it.

The outline is therefore not at the 46% that the definition above asks for.
It was sized from cell area after the tree, hold and repair buffers, while
the definition counts synthesized cells with scan flops before them. By the
definition the freeze netlist (about 1.02 mm\ :sup:`2` with scan flops)
filled 36.2% of it, and the synthesis that goes to sign-off fills 31.2%
(run 007) and 31.3% (run 010, as the floorplan check measures it). The
outline stays as declared, because the requirements fix it at RTL freeze,
and because at 46% the three macro rows would leave channel B and the east
region above the 55% density limit, with about 53% average routing usage
where runs 006 and 007 already overflowed at 40% to 49%. The starting
utilization was a listed miss of the first release with this cause. The
floorplan check judges it against 46% within 0.5 points (the rounding of the
core to whole rows and sites moves it by less than 0.3 points) and reports it
as open while ``signoff/pending`` lists it. The canceller's amplitude
refinement added about 218,000 um\ :sup:`2` of cells, and the RTL at ee2dd2f
fills 46.3% of the outline (run 037), which meets the target.

Channel widths
~~~~~~~~~~~~~~

Three macro rows 416.54 um tall leave 295 um of the estimated core height for
the channels. Each channel gets the height that holds its units' cell area at
no more than 55% density, plus an 8 um keep-out on every facing macro side
with pins, and two further rules can set a larger height:

* Channel A holds the 113 channelizer pins at two met3 tracks each
  (113 x 2 x 0.68 = 154 um), so it is at least 170 um high.
* The south channel is at least 40 um high. Under the scratch banks it is
  54.7 um, and it carries the 34 port 1 pins of each bank that face it
  (``dout1``, ``clk1``, ``addr1[0]``) round the bank: the 8 um keep-out and a
  met3 track a pin need 31 um. It holds no cells under the row S banks, so
  that those tracks stay free, except for a band of two rows just under each
  scratch bank's keep-out: a ``buf_8`` for each of the 32 ``dout1`` outputs
  stands there, fixed, about 10 um from its pin, since the SRAM view allows
  27.56 fF on each output and the nearest rows beside the bank are 180 um or
  more away from most of the pins.

At the planned area channel A (capture, ring arbiter, FFT and canceller,
about 0.14 mm\ :sup:`2`) would need only 134 um, so the pins set it, and
channel B is left with about 85 um. The lanes (about 0.13 mm\ :sup:`2`) then
need the pockets at the east ends of rows N and M and share the east region
with the control units, and the decoder is counted with channel A. The floorplan script takes ``LANES``
and the measured area of each unit, places macros and pins by query, and fails
when a row does not fit or a region's density passes 55%. The widths it chose
for run 031 are in the physical section. At three lanes the
scratch banks turn 90 degrees in row S and the core grows by the same rule.

.. include:: units/physical.rst

Power grid
----------

The grid has met1 rails in the cell rows, vertical met4 straps in the channels
(the macros block met4 elsewhere) and horizontal met5 straps over the whole
core, which join the SRAMs' met4 rings and are the block's power pins. A strip
beside a macro too narrow for its own met4 strap pair is a hard placement
blockage, so no rail is left floating.

IR estimate
~~~~~~~~~~~

The limit is 3% a rail, 48 mV at 1.60 V. The power is an estimate, resting on
the typical-only macro figures:

* macros: 7 x 6 mW + 2 x 4 mW = 50 mW
* logic: 25 mW, until the workload run gives measured activity
* total 75 mW, 47 mA a rail at 1.60 V

The chip feeds the met5 straps at the east and west edges, so the worst drop
is at the middle of a strap, I R / 8 for a strap of resistance R carrying I
spread evenly along it. A strap across the 2,160 um core has
R = 0.0285 ohm/sq x 2,160 / w. With n straps a net of width w,

   drop = (0.047 / n) x (61.6 / w) / 8 = 0.36 / (n w) V

The grid uses 1.6 um met5 straps with one of each net every 54.4 um, 28 a
net over the 1,545 um height, which gives 0.36 / (28 x 1.6) = 8 mV. The met4
straps in the channels have the same spacing, so a met1 rail runs at most
54 um between straps of its net and a met4 strap at most 54 um between met5
crossings, and each adds well under 1 mV at the channels' current density.
The estimate is about 9 mV of the 48 mV. The physical section redoes it for
the measured area, and the sign-off IR check with the workload's activity
replaces both. Because this is one flat level, the whole 3% belongs to the
block, measured from its met5 pins.

Scan and clock gating
---------------------

Full scan replaces every flip-flop with a scan flip-flop, and 8 chains are
stitched by placement and balanced to within one flop. A chain holds an
eighth of the flops and is shifted at 25 MHz (the figures of the first
synthesis are in the physical section). In shift the tester drives both clock
ports in phase, and ``test_mode`` and ``scan_en`` are high.

The ``aclk`` flops (the AXI4-Lite slave and the interrupt register) sit on a
different clock tree from the rest, so a chain that passes from one tree to
the other goes through a lockup latch there. We keep them at the end of one
chain, so there is one crossing. The first stage of a reset synchronizer
samples an asynchronous pin, and it never ends a chain, so no port output is
taken from a node that can go metastable.

Clock gates (``aisrx_clock_gate`` on ``sky130_fd_sc_hd__sdlclkp``) stop each
lane, the FFT, the decoder and the canceller when idle. The enable is
"unit busy or being started", comes from a register and rises one cycle
before the unit needs its clock. The test enable is ``scan_en``, so every gate
is open in shift. In a one-pass hop each of the two lanes runs 54 jobs, about a
quarter of the hop, so their trees stand still most of the time.

Timing
------

Setup is closed at ss, 1.60 V, 100 C and hold also at ff, with 0.4 ns of
setup and 50 ps of hold uncertainty and 5% OCV. Inside the block the port
budgets leave this much of the cycle, less the setup uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Interface
     - Arithmetic
     - Left
   * - channelizer inputs and ``ch_gain``
     - 13.02 - 8.5 - 0.4
     - 4.1 ns
   * - message stream
     - 13.02 - 5.9 - 0.4
     - 6.7 ns
   * - AXI4-Lite and ``irq``
     - 26.04 - 10.4 - 0.4
     - 15.2 ns

The channelizer's 4.1 ns is why nothing sits between those pins and their
flops.

Paths between ``clk`` and ``aclk`` are single-cycle paths of 13.02 ns with
the inter-clock uncertainty that covers the port skew allowed in the
integration notes. A full adder or a mux4 takes about 1.2 ns at the slow
corner, so the RTL keeps 8 to 10 cells between flops, and a 16 x 16
multiplier takes 2 to 3 stages.

``aisrx`` is one flat level, so timing across a hierarchy does not apply,
and the whole block is timed in one run per mode and corner.

Stage margins
~~~~~~~~~~~~~

Each stage of the flow ends with its setup WNS at the slow corner, and repair
at the clock tree and global routing aims at that stage's margin
(``flow/margins.tcl``). A stage's margin is how far its WNS read above the
routed WNS of a reference run, rounded up to 0.05 ns and never below
0.05 ns (``scripts/derive_margins.py``). A stage that ends on its margin then
predicts a routed WNS of about zero, and one that reads more pessimistic than
routing keeps the floor as the target of its repair.

The margins in use were derived from run 010 against the flow's own
extraction of the routed block, which read +0.143 ns:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 010 WNS
     - Above routing
     - Margin
   * - synthesis (ideal clocks, no wires)
     - +3.259 ns
     - +3.116 ns
     - 3.15 ns
   * - placement (ideal clocks)
     - +0.483 ns
     - +0.340 ns
     - 0.35 ns
   * - clock tree (placement RC)
     - +0.339 ns
     - +0.196 ns
     - 0.20 ns
   * - global routing (after repair)
     - -0.922 ns
     - -1.065 ns
     - 0.05 ns

That extraction uses the platform's pattern rules. Sign-off and the ECO
extract with the kit's rules, which read the routed block 0.34 to 0.59 ns
worse at the worst endpoint (run 015: +0.122 ns against -0.221 ns), so these
margins are smaller than the routed timing needs by about that much. They
are to be derived again against the kit's extraction from a run that used
the RC fitted to it from global routing on and met its own margins.

The margins are enforced after routing. ``make margins``
(``scripts/check_margins.py``, part of ``make signoff``) extracts the final
database with the kit's rules in the same way as the ECO
(``flow/routed_timing.tcl``) and fails when a stage ends below its margin or
when a stage's WNS less its margin is above the routed WNS. It also fails
when a stage report or the routed figure is missing or cannot be read. A
listed miss still fails. While one stands, the ``margins`` row of
``signoff/pending`` names the stages that miss, and the check also fails when
that row stays after every stage meets its margin.

For example, run 027 read +0.004 ns after routing and the ECO on the kit's
extraction. Its placement (+0.243 ns), clock tree (+0.137 ns) and global
routing (-0.084 ns) ended below their margins, and synthesis (+3.235 ns)
less its 3.15 ns lies above the routed WNS, so the check fails on all four
stages.

Verification
------------

Every unit has a bit-exact model in ``model/aisrx/``, and the self-checking
testbench ``tb/aisrx_tb.sv`` runs the cases in ``tests/cases/``, which the
model generates, against the RTL.

.. include:: units/testplan.rst

Test plan
~~~~~~~~~

The top-level testbench ``tb/aisrx_tb.sv`` drives ``aisrx`` only through its
ports and checks it against the interface and the cases that the model
writes. It was written from the specification, not from the RTL. Sign-off
builds it with Verilator and runs it once per entry of ``bench.plusargs`` in
``design.json``, selected by ``+test=NAME`` (``+seed=N`` seeds the random
choices, default 1).

Bench
^^^^^

``clk`` takes its period from ``+period_ns`` and ``aclk`` toggles in the same
time step as every rising edge of ``clk``, so the two rising edges are
aligned as the interface requires. Every bench process samples the ports at
the edge and drives its inputs 1 ns later. Verilator lets a process resumed
at an edge update signals before the design's flops have sampled them, and
a drive at the edge itself would race the design.

The channelizer model reads ``raw.hex`` and applies the gain that it sees on
``ch_gain`` at each strobe from D samples later on, with D the value written
to ``GAIN_DELAY`` (16 after reset). Each field becomes
x = clamp(floor(raw 2\ :sup:`g` / 2\ :sup:`12`), -2048, 2047). Between strobes
``ch_i`` and ``ch_q`` carry random values, so a sample taken at the wrong
cycle shows in the records.

Samples come every 64 cycles. Before the strobe that ends a hop, the bench
waits until ``STATUS.busy`` reads 0, so a case never meets an overrun however
long its hops take. During priming it checks instead that ``STATUS`` reads 0.
Only the measured hop of ``workload`` runs at the nominal 2,000 cycles a
sample.

Monitors
^^^^^^^^

The monitors run on every rising edge of ``clk`` and model both reset
synchronizers, three flops each, so they know which edges the design's logic
sees in reset.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Port
     - Checked
   * - message stream
     - ``msg_valid``, ``msg_data`` and ``msg_last`` hold until the word
       moves, ``msg_last`` exactly on word 4, ``msg_valid`` low from edge 4
       of ``rst_n``, and every record against ``records.hex``
   * - AXI4-Lite
     - no ready and no response while ``aresetn`` is seen, no access taken
       while the core reset is seen for more than one ``aclk`` cycle,
       responses held until taken, no response without an access, and SLVERR
       (``rdata`` 0) for an answer first given three ``aclk`` cycles into a
       core reset
   * - channelizer
     - the samples counted by the bench (from edge 3 after a release) equal
       ``TIME`` after each case and each reset

Records of one stream must arrive in the order of ``records.hex``. Across
streams the order within a hop is free, but every record of a hop must come
before any of the next. The bench finds the hops in ``records.hex`` where the
order of (stream, pass) steps back or where a time stamp lies more than 192
samples from the first of its hop (a block spans 256 samples). At the end of
a case every expected record must have arrived, ``DROPPED`` must be 0, and
every register listed in ``expect.hex`` must read the model's value.

Runs
^^^^

.. list-table::
   :header-rows: 1
   :widths: 12 34 34 20

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - case ``workload``: three colliding bursts in every stream, so the hop
       runs all 324 jobs, at 2,000 cycles a sample while busy
     - 12 records, ``expect.hex``, prints ``FIGURE hop_cycles`` from
       ``HOP_MAX``
     - review rows 1 and 6, the hop budget, power activity
   * - ``lags``
     - case ``lags``: stream 3 with bursts at lag 0, lag 127 and a half lag,
       three passes. Then case ``edge``: bursts 16 and 8 samples before the
       first block, whose training sidelobes give the lanes lag 0. Then case
       ``fast``: the same kind of early burst, strong, and a weak burst alone
       in the hop of block 1,024, whose samples 13 to 27 (stream 1) share
       ring slots with the early burst's first ones
     - records, ``expect.hex``. In ``edge`` every burst is recorded at its
       own start by the first hop. In ``fast`` every weak burst gives exactly
       the model's record, in pass 1, no other record comes after the first
       hop, and ``expect.hex`` holds except ``CRC_FAILS``
     - review rows 3 and 18, the capture fence
   * - ``cancel``
     - case ``cancel``: a strong burst with a residue, one burst on two
       streams, a second path 6 samples late that is decoded after another
       record of its stream. Then case ``overlap``: a strong
       burst with one 9.5 dB weaker 10 samples later on every stream. Then
       case ``pairs``: on streams 0 and 2 a burst 6.5 dB weaker that pulls
       the stronger one's coarse carrier, on streams 1 and 3 one 8 dB weaker
       that pulls its start. Then case ``sidelobe``: on streams 0 to 2 a pair
       whose stronger burst has its best lane candidate on a sidelobe of the
       training, 9 to 16 samples from its start, with two passes. Then case
       ``timing``: on stream 0 a pair 6.5 dB apart whose stronger burst
       decodes only from the runner-up offset of the timing search. Then
       cases ``residue``, ``residue9`` and ``residue6``: on streams 0 and 1
       a pair 15, 9 and 6.5 dB and 2,400 Hz apart whose training sequences
       overlap, at ``THRESHOLD`` 1,000, 5,000 and 9,000, on streams 2 and 3
       each weaker burst alone
     - records, ``CRC_FAILS`` from ``expect.hex``. In ``pairs``,
       ``sidelobe``, ``timing`` and the residue cases every pair gives the stronger
       burst in pass 1 and the weaker one in pass 2, at their own
       hypotheses, fine offset 0 and starts
     - review rows 4 and 17, overlapping bursts
   * - ``gain``
     - case ``gain``: automatic gain steps from 8 to 7 inside a burst. Then
       case ``saturate``: after a silence that climbs every word to 15, one
       burst a stream eight times over full scale. Then case ``moved``: one
       burst a stream that starts between two samples
     - records (level), ``GAIN``. In ``saturate`` every time stamp is the
       burst's first training sample. In ``moved`` the location moves each
       decoder start back by one sample
     - review row 5
   * - ``doppler``
     - case ``doppler``: both ends of the span, both start levels, 150 Hz
       residual offset, a CRC failure
     - records, ``CRC_FAILS``
     - review rows 2 and 15
   * - ``margins``
     - case ``margins``: ``THRESHOLD`` set to the lane metric of a weak burst
       on stream 1, weak bursts on streams 2 and 3 whose metrics are 1 to 8
       below it, and a strong burst on stream 0
     - records (stream 1 recorded at equality, streams 2 and 3 not at all)
     - the detection threshold, both lanes' metric arithmetic
   * - ``repeat``
     - case ``doppler`` twice, each after a reset of both domains
     - the same records both times
     - the record history cleared by ``rst_n``
   * - ``flow``
     - case ``workload`` with ``msg_ready`` low, then 128 samples 64 cycles
       apart while a full-span hop runs
     - 4 records kept, ``DROPPED`` = 8, ``IRQ_STATUS`` bits 0 and 2, ``irq``;
       ``OVERRUNS`` = 1, bit 1, ``HOP_MAX`` untouched by the abandoned hop,
       the next hop runs to its end
     - review row 7
   * - ``axi``
     - every register, unmapped addresses, both windows, a write and a read
       in one cycle, an overrun of a hop at ``SPAN`` = 4 after ``SPAN`` is
       written to 0, run cleared while busy
     - reset values, access types and clamps, SLVERR cases, byte strobes to
       the reference, the read seeing the write, ``IRQ_ENABLE``,
       ``IRQ_STATUS`` w1c and ``irq``, reference writes refused until busy
       falls, ``HOP_LAST``, ``HOP_MAX`` and ``GAIN``, and a ``HOP_LAST``
       of 4,236 to 12,000 cycles for the restarted hop, which must latch
       span 0 (span 4 would need at least 17,352)
     - review rows 10 and 19
   * - ``lanes``
     - noise that repeats every 128 samples at a fixed gain, so every hop
       searches the same block, with ``THRESHOLD`` 0xFFFFFF and one pass.
       One hop runs at ``SPAN`` 13 and the next at 12, with candidate reads
       while the lanes run. Then ``CTRL.run`` is cleared during a hop that
       the next boundary overruns
     - every ``CAND`` word equal after both hops, window reads answered
       within 287 cycles more than an idle read, then ``OVERRUNS`` = 1,
       ``STATUS`` 0, ``HOP_LAST`` and ``HOP_MAX`` unchanged, no hop at the
       following boundary
     - both lanes' metric arithmetic (27 jobs a stream against 25 moves
       every job to the other lane), the gap between lane starts, the window
       wait, an overrun with run cleared
   * - ``history``
     - case ``gain`` with streams 1 and 3 exchanged, at ``SPAN`` 6 and one
       pass, for two hops. Then stream 3 carries the burst of stream 0 of
       ``lags`` and, 801 samples later, stream 0 of ``workload``, at
       ``SPAN`` 0 up to hop 6, 10 in hop 7 and 2 in hop 8, twice after a
       reset. The second time the boundary of hop 8 comes 5,000 cycles
       before hop 7 would end
     - the record of case ``gain`` on stream 3, and a hop with that decode
       and cancellation at most 8,000 cycles longer than the next hop, whose
       decode is empty (the decode that the three-lane bound of the hop budget
       allows for). Four
       records and none in hop 8 the first time. With the overrun, the same
       first three, then the burst at 1,023 recorded in hop 8
     - the tail of the hop budget, the record history across an overrun
   * - ``resets``
     - see below
     - see below
     - review rows 8, 9, 10 and 16

The ``resets`` run has four parts:

#. ``rst_n`` for 100 cycles in mid-traffic (case ``lags`` from sample 64) with
   a record waiting in the FIFO and a strobe inside the reset. ``TIME`` is
   read in the first cycle after the release and must be 0, and every
   register must show its reset value.
#. Case ``lags`` in full after that reset, with ``aresetn`` alone for 12
   ``aclk`` cycles once during priming and once while the hop decodes, each
   followed by a read of ``SPAN`` in the first cycle after it. The records
   must all match, so neither the samples left in the ring nor ``aresetn``
   may change them.
#. Six rounds from a random start state (random register values, run bit,
   ``msg_ready``, strobes and an access in flight), each ending in one of:
   ``rst_n`` for 8 ``clk`` cycles, ``aresetn`` for 8 ``aclk`` cycles, or
   both with a random overlap. The access in flight must be answered or
   abandoned as the interface says, a read in the first cycle after the
   reset must succeed, and the registers must read their reset values (core
   reset) or the values written before (``aresetn`` alone).
#. A sweep of each reset, and of both together, at their minimum lengths over
   32 successive ``clk`` cycles from the start of a write and of a read of
   ``GAIN_MANUAL``, and over every second cycle of a reference write. A write
   answered SLVERR must not land, one answered OKAY under ``aresetn`` alone
   must, and after the sweep no reference word but the one written may have
   changed.

In ``fast`` the first hop decodes and cancels the strong bursts after its
lane jobs, tens of thousands of cycles into the hop, and samples 1,136 to
1,150 hold the slots of their first samples from cycle 8,128 on. The ring's fence keeps those samples, which the weak bursts'
records then show. The first hop's decoder reads the same new samples in
place of the strong bursts' first ones, which the model never sees, so the
bench prints the first hop's records next to the model's and compares
neither them nor ``CRC_FAILS``.

In ``history`` the burst at 1,023 is taken by pass 3 of hop 7. The overrun
drops that decode before its cancellation, so the burst is still in the ring
when hop 8 finds it across the block boundary. The first attempt shows that
without the overrun hop 8 drops it as a duplicate. After the overrun it is not
one, because only the three records made since the reset are in the history,
and the model gives the record for this input.

Not covered
^^^^^^^^^^^

The bench does not reach saturation of the 32-bit counters, and it runs no
scan shift, which has its own simulation. No run checks the records of a
burst that starts before its block while strobes come fast, because the
design then reads new samples in place of its first ones and the model
does not. The case ``traffic`` is generated
but run by no entry, because the twelve runs share 40 seconds.

``best_magnitude`` in the decoder's timing search cannot reach bit 17 on any
input, because 33 derotated ring samples of at most 181 LSB each sum to
about 96,000. The canceller's read address changes while ``can_req`` is low
only, which the ring ignores. Neither can be seen at the ports. The
decoder's own end of demodulation after 174 symbols matters only for a frame
with 22 stuffed bits. The frame check ends such a frame at the same symbol,
and all that is left is a few ring reads after the decision, which no port
shows.

Seven of the 20 control mutants survive the bench, one more than the bar
allows (the same seven at 6b4870b and at 1104bc6). Five of them cannot change an output, and each of the first three loads
a register when it is not read:

* the decoder's ``retried`` cleared on every idle cycle instead of at the
  wake-up, and the canceller's ``pass_time`` loaded on every idle cycle (in
  ``IDLE`` its start gain reads ``cancel_time``);
* the decoder's returning read always written to the cache. A word read ahead
  returns two cycles after its grant, by which time the job, at two cycles a
  sample, has used the cached word, so the data always goes to the cache (the
  ahead register is redundant).

Two more are never reached. The oldest of the six history entries
cannot match a duplicate, because a burst can be found again only in the next
hop, and at most five records of its stream come between. When the level-0
lattice sum of the search is written in the cycles before its last boundary
arrives, the last write comes after the real part of that boundary's sample
is in place, and the last lattice turn (a half turn) needs only the real part.

The sixth inverts the next value of the detector's ``previous_level``
outside its load at the start of demodulation, so the register toggles on
every cycle without a decision and takes the inverted level at a decision.
Decisions come 8 cycles apart, so seven toggles restore the level before
each decision and no output changes. A temporary monitor of ``d3_valid``
at 6b4870b, before the ``timing`` and ``fast`` cases, found that interval at every decision of the ``workload``, ``cancel``,
``gain``, ``lags``, ``doppler``, ``margins`` and ``history`` runs (306 to
4,423 a run). Only a decision an even number of cycles after the last one
would show the mutant, and no run gave one.

The seventh is a weakness of the bench. The job picker's test of stream 2
against pass 2, held true, lets stream 2's pass-3 jobs go before stream 3's
pass-2 jobs when no earlier pass waits. That changes only the order of lane
jobs, which the ports show through the hop's length and the order of records
between streams, and no case of the bench meets that moment (at 6b4870b the
workload's hop was 165,672 cycles either way).

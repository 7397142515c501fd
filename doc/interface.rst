========================
Mushroom-AISRX interface
========================

``aisrx`` takes four complex sample streams from the channelizer on ``clk``,
returns one gain word per stream, and sends decoded message 27 records on a
32-bit valid/ready stream, also on ``clk``. Software configures it, loads the
reference spectra and reads its counters through an AXI4-Lite slave on
``aclk``. This document gives everything seen at the ports and registers.
The design behind them is in the specification.

Ports
-----

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output drives
10 fF. Budgets are the external delays in the ``func`` mode, counted from the
mean clock arrival at the port registers. All clocked ports use the rising
edge.

.. list-table:: Channelizer, west edge, ``clk``, 8.5 ns in and out
   :header-rows: 1
   :widths: 22 10 10 58

   * - Port
     - Dir
     - Width
     - Use
   * - ``ch_strobe``
     - in
     - 1
     - one-cycle pulse, one new sample on every stream
   * - ``ch_i``
     - in
     - 48
     - I of stream s in bits 12s+11 to 12s, signed, valid with ``ch_strobe``
   * - ``ch_q``
     - in
     - 48
     - Q, packed as ``ch_i``
   * - ``ch_gain``
     - out
     - 16
     - gain word g of stream s in bits 4s+3 to 4s, from a register

.. list-table:: AXI4-Lite slave, east edge, ``aclk``, 10.4 ns in and out
   :header-rows: 1
   :widths: 22 10 10 58

   * - Port
     - Dir
     - Width
     - Use
   * - ``s_axi_awaddr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     -
   * - ``s_axi_wdata``
     - in
     - 32
     -
   * - ``s_axi_wstrb``
     - in
     - 4
     - byte strobes
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     -
   * - ``s_axi_bresp``
     - out
     - 2
     - OKAY (00) or SLVERR (10)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     -
   * - ``s_axi_araddr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     -
   * - ``s_axi_rdata``
     - out
     - 32
     - 0 with SLVERR
   * - ``s_axi_rresp``
     - out
     - 2
     - OKAY or SLVERR
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     -
   * - ``irq``
     - out
     - 1
     - level interrupt, from a register

.. list-table:: Message stream, east edge, ``clk``, 5.9 ns in and out
   :header-rows: 1
   :widths: 22 10 10 58

   * - Port
     - Dir
     - Width
     - Use
   * - ``msg_data``
     - out
     - 32
     - record word, from a register
   * - ``msg_valid``
     - out
     - 1
     - from a register
   * - ``msg_last``
     - out
     - 1
     - high with the fifth word of a record
   * - ``msg_ready``
     - in
     - 1
     -

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 16 8 8 12 14 42

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget and use
   * - ``clk``
     - in
     - 1
     - east
     -
     - core clock, 76.8 MHz (13.02 ns)
   * - ``aclk``
     - in
     - 1
     - east
     -
     - AXI4-Lite clock, 38.4 MHz (26.04 ns), ``clk`` divided by 2
   * - ``rst_n``
     - in
     - 1
     - east
     - none
     - core reset, active low, asynchronous
   * - ``aresetn``
     - in
     - 1
     - east
     - none
     - AXI4-Lite reset, active low, asynchronous
   * - ``test_mode``
     - in
     - 1
     - south
     - shift
     - 0 in ``func``. High in scan, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - south
     - shift
     - shift enable, also opens every clock gate, 50% of 40 ns
   * - ``scan_in``
     - in
     - 8
     - south
     - shift
     - one bit a chain, 50% of 40 ns
   * - ``scan_out``
     - out
     - 8
     - south
     - shift
     - one bit a chain, 50% of 40 ns

Clocks and resets
-----------------

``clk`` runs the core and the channelizer and message ports. ``aclk`` runs
the AXI4-Lite slave and ``irq``. ``aclk`` is ``clk`` divided by 2 outside the
block, and each rising edge of ``aclk`` comes with a rising edge of ``clk``.
In the ``shift`` mode both clock ports carry the 25 MHz shift clock in phase.

Each reset may be asserted and released at any time and is synchronized
inside on its own clock, 3 cycles late. The minimum length of each, in
cycles of both clocks, is in the specification (Clocks and resets). The
clocks must run during a reset. No port accepts a transfer while the logic
behind it is in reset.

Below, edges are counted on the port's own clock, and edge 1 is the first
rising edge that samples the new level of the reset port.

.. list-table:: What each reset alone does
   :header-rows: 1
   :widths: 20 40 40

   * -
     - ``rst_n`` alone
     - ``aresetn`` alone
   * - core, registers, counters, ``IRQ_STATUS``
     - take their reset values at edge 4, hold them until edge 4 after
       release. A hop in progress is dropped
     - unchanged, the core keeps running
   * - channelizer port
     - ``ch_gain`` shows 0x8888 from edge 4. Strobes are ignored. After
       release, the first strobe sampled at edge 3 or later is sample 0
     - unaffected
   * - message stream
     - ``msg_valid`` low from edge 4. Records in the FIFO are lost
     - unaffected
   * - AXI4-Lite
     - accepts nothing. An accepted access without its response gets SLVERR
       (``rdata`` 0), and the core's late response is discarded
     - returns to idle. An access in flight gets no response, and a write in
       flight is either performed whole or not at all. Ready and valid
       outputs are low from edge 3 until edge 4 after release
   * - ``irq``
     - falls at the first ``aclk`` edge after ``IRQ_STATUS`` is cleared
     - low from edge 4, follows ``IRQ_STATUS`` again from edge 4 after
       release
   * - memories
     - contents kept. The reference survives unless a reference write was cut
       by the reset, and the ring refills before the next hop
     - contents kept

Channelizer port
----------------

The channelizer strobes ``ch_strobe`` for one cycle with a new sample of every
stream on ``ch_i`` and ``ch_q``, nominally every 2,000 cycles (38.4 kS/s).
Strobes must be at least 64 cycles apart, and they may come 64 cycles apart
at any time. A hop that is still busy at the next boundary is then an
overrun. A hop lasts 128 strobes, so a worst-case hop (230,000 cycles)
overruns at an average below 1,800 cycles. When strobes come much faster
than the nominal rate, samples N + 110 to N + 127 of a hop (N is its newest
sample at the boundary) can arrive before the hop decodes a burst that starts
up to 19 samples before its block. The decoder then reads them in place of
the burst's first samples, so that burst can be recorded with another level
or carrier, or counted in ``CRC_FAILS``. The ring keeps the new samples, so
later bursts are recorded as at the nominal rate. Samples are numbered
n = 0, 1, ... from the first strobe after a core reset, and ``TIME`` holds the
next n.

Gain words change only at hop boundaries, after the samples n = 128k - 1.
The new word appears on ``ch_gain`` at the fourth ``clk`` edge after the edge
that samples that strobe, so it is steady well before the next strobe. The
channelizer applies a word that it sees at the strobe of sample m from sample
m + D on, with D in ``GAIN_DELAY``. The word chosen after sample 128k - 1 is
seen at sample 128k and governs samples 128k + D to 128k + D + 127. The block
assumes that the channelizer output is

   x = clamp(floor(raw 2\ :sup:`g` / 2\ :sup:`12`), -2048, 2047)

for the input-referred value ``raw`` of I and Q, which the testbench's
channelizer model follows.

With automatic gain (``GAIN_CTRL`` bit 0 set), each stream's word steps at
every boundary on the peak of max(\|I\|, \|Q\|) over the 128 samples just
captured, after rounding to 8 bits (see the specification):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Peak over the hop
     - New word
   * - 120 or more, and g > 0
     - g - 1
   * - below 30, and g < 15
     - g + 1
   * - otherwise
     - g

With automatic gain off, every stream takes its ``GAIN_MANUAL`` field at the
boundary. The gain loop runs whether or not ``CTRL.run`` is set.

The search does not undo gain steps. A gain step inside a burst's first 128
samples can make its first candidate fail. A later pass then finds it, so at
``PASSES`` = 1 the burst is lost.

Example, with ``GAIN_DELAY`` = 16: the strobe of sample 1,279 ends hop 9. If
stream 2's peak over samples 1,152 to 1,279 was 124 and its word was 9,
``ch_gain[11:8]`` becomes 8 four edges later. The channelizer sees 8 at the
strobe of sample 1,280 and applies it from sample 1,296, and samples 1,296 to
1,423 come at gain 8. A write to ``GAIN_DELAY`` takes effect at the next
boundary.

Message stream
--------------

A word moves at a rising ``clk`` edge at which ``msg_valid`` and ``msg_ready``
are both high. Once ``msg_valid`` is high, it, ``msg_data`` and ``msg_last``
hold until the word moves. A record is five words in a row, the fifth with
``msg_last``, and the block never waits between words of one record that
``msg_ready`` takes.

The block holds up to four records. A record that finds all four places
taken is dropped whole, ``DROPPED`` counts it and ``IRQ_STATUS`` bit 2 is
set, so the decoder never waits for the stream. Every record of one hop leaves
before any record of the next. Within a hop, records of one stream leave in
pass order, and the order between streams depends on timing.

.. list-table:: Record
   :header-rows: 1
   :widths: 10 16 74

   * - Word
     - Bits
     - Field
   * - 0
     - 31:30
     - stream (0 to 3)
   * - 0
     - 29:28
     - pass that found the burst (1 to 3)
   * - 0
     - 27
     - NRZI start level of the burst
   * - 0
     - 26:24
     - 0
   * - 0
     - 23:19
     - Doppler hypothesis h, signed (-13 to 13), 300 h Hz
   * - 0
     - 18:16
     - fine frequency offset, signed (-4 to 3), in steps of 37.5 Hz
   * - 0
     - 15:12
     - level exponent, 15 - g at the burst's first sample
   * - 0
     - 11:0
     - level mantissa, amplitude estimate in 1/16 of a ring LSB
   * - 1
     - 31:0
     - time stamp, absolute sample index of the first sample of the
       training sequence, exact for a lone burst that starts on a sample.
       Noise or an overlapping burst can move it by up to 2 samples
   * - 2
     - 31:0
     - data bits 0 to 31 in received order after destuffing, bit 0 in 31
   * - 3
     - 31:0
     - data bits 32 to 63
   * - 4
     - 31:0
     - data bits 64 to 95

The Doppler estimate is 300 h + 37.5 f Hz, with f the fine offset. Both
fields come from the burst's final carrier estimate, so h is the hypothesis
nearest to it and not always the one on which the burst was found. The
input-referred amplitude is about the mantissa times 2\ :sup:`exponent - 3`
in units of ``raw``.

AXI4-Lite slave
---------------

The slave takes one access at a time. A write is accepted when the address
and data are both valid, and ``awready`` and ``wready`` rise together for one
cycle. Every access is a whole word at a word address. Register writes need
``wstrb`` = 1111, and otherwise get SLVERR and change nothing. Writes to the
reference window write only the bytes whose strobe is set. Every address not
listed below gets SLVERR on read and write, with ``rdata`` 0. Bits not listed
in a register read 0, and writes to them are ignored, except that ``SPAN``
compares the whole word.

Access types: rw is read and write, ro is read only (a write gets SLVERR and
changes nothing), w1c clears the bits written as 1, and rw1 (``HOP_MAX``) is
readable and cleared by a write of any data.

.. list-table:: Registers
   :header-rows: 1
   :widths: 11 15 8 12 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - rw
     - 0
     - [0] run
   * - 0x004
     - STATUS
     - ro
     - 0
     - [0] busy, [1] primed
   * - 0x008
     - SPAN
     - rw
     - 13
     - [3:0] hypotheses each side of zero, 0 to 13. A write of any word
       above 13 stores 13
   * - 0x00C
     - PASSES
     - rw
     - 3
     - [1:0] pass limit, 1 to 3. A write of 0 stores 1
   * - 0x010
     - THRESHOLD
     - rw
     - 0x001000
     - [23:0] detection threshold on the lane metric
   * - 0x014
     - GAIN_CTRL
     - rw
     - 1
     - [0] automatic gain
   * - 0x018
     - GAIN_MANUAL
     - rw
     - 0x8888
     - [15:0] manual gain word, stream s in [4s+3:4s]
   * - 0x01C
     - GAIN_DELAY
     - rw
     - 16
     - [6:0] channelizer gain delay D in samples
   * - 0x020
     - GAIN
     - ro
     - 0x8888
     - [15:0] the words now on ``ch_gain``
   * - 0x024
     - TIME
     - ro
     - 0
     - [31:0] samples captured since reset
   * - 0x028
     - HOP_LAST
     - ro
     - 0
     - [31:0] busy cycles of the last finished hop
   * - 0x02C
     - HOP_MAX
     - rw1
     - 0
     - [31:0] largest HOP_LAST since reset or the last write
   * - 0x030
     - OVERRUNS
     - ro
     - 0
     - [31:0] hops abandoned at the next boundary
   * - 0x034
     - DROPPED
     - ro
     - 0
     - [31:0] records dropped at the full FIFO
   * - 0x038
     - CRC_FAILS
     - ro
     - 0
     - [31:0] decodes that ended without a record after a failed flag,
       stuffing or CRC check (retries inside a decode count with it)
   * - 0x03C
     - IRQ_ENABLE
     - rw
     - 0
     - [3:0] one enable per ``IRQ_STATUS`` bit
   * - 0x040
     - IRQ_STATUS
     - w1c
     - 0
     - [0] record, [1] overrun, [2] dropped, [3] CRC failure
   * - 0x400 to 0x7FC
     - REF[0..255]
     - rw
     - none
     - reference sub-spectra
   * - 0x800 to 0xBFC
     - CAND[0..255]
     - ro
     - none
     - candidate table

Run, busy and primed
~~~~~~~~~~~~~~~~~~~~

A hop starts at a hop boundary when ``CTRL.run`` is 1 and at least 1,024
samples, the newest included, have been captured since run was set.
``STATUS.primed`` rises once 1,024 samples have been captured since then and
falls when run is cleared. ``STATUS.busy`` rises at the fifth ``clk`` edge
after the edge that samples the strobe of sample 128k - 1, one edge after the
new gain word, and falls when every stream has finished its passes, or at
the end of the flush after an overrun that starts no new hop. Clearing run
lets the hop in progress finish, unless the next boundary finds it still
busy, which is an overrun. No new hop starts until run is set again. A write
of run 1 while run is 1 changes nothing. The first hop after a new run waits
for priming again, so it never searches samples from before run was set.

SPAN and PASSES are read at the start of a hop, so a write takes effect at
the next hop. A hop runs lane jobs for h = -SPAN to SPAN in every pass, and a
stream stops after PASSES passes or after a pass in which the decoder found
no candidate.

Bursts that overlap on one stream are taken one a pass, the strongest first,
and each is subtracted before the next pass. Two bursts 6.5 to 15 dB apart
and at least 1,800 Hz (six hypotheses) apart are both recorded, the stronger
in pass 1 and the weaker in pass 2, when each would pass ``THRESHOLD`` alone.
Pairs closer in level, and any of three bursts on one stream, may be lost.

Hop counters
~~~~~~~~~~~~

``HOP_LAST`` is the number of ``clk`` cycles in which ``STATUS.busy`` was 1
during the last finished hop, including any flush time at its start.
``HOP_MAX`` is the largest such count. A hop that is abandoned updates
neither. ``OVERRUNS``, ``DROPPED`` and ``CRC_FAILS`` count up by one per event
and stop at 0xFFFFFFFF. All counters return to 0 only at a core reset,
except ``HOP_MAX``.

Interrupt
~~~~~~~~~

An event sets its ``IRQ_STATUS`` bit, and the bit stays set until software
writes 1 to it. ``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, registered
on ``aclk``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Set by
   * - 0
     - every record written into the FIFO
   * - 1
     - every overrun
   * - 2
     - every record dropped at the FIFO
   * - 3
     - every decode that ends without a record after a failed flag, stuffing
       or CRC check (retries inside a decode count with it)

Reference window
~~~~~~~~~~~~~~~~

``REF[64j + b]`` at 0x400 + 4(64j + b) holds bin k of sub-spectrum j, with
b = k mod 64 for k = -32 to 31 (b = 0 to 31 for k = 0 to 31, b = 32 to 63 for
k = -32 to -1). A word is {Im[31:16], Re[15:0]}, each signed 16-bit, used as
a Q14 coefficient (16,384 is 1.0). Sub-spectra 0 to 2 are the training
sequence's three sub-segments, and sub-spectrum 3 holds the start flag of both
polarities. The words are computed by ``reference_words()`` in
``model/aisrx/reference.py`` and must be written after power-up, while run
and busy are both 0. Writes get SLVERR and change nothing while ``CTRL.run``
or ``STATUS.busy`` is 1. Reads are allowed at any time.

Candidate window
~~~~~~~~~~~~~~~~

``CAND`` shows the candidate table that the lanes write and the decoder
reads. Stream s uses ``CAND[64s]`` to ``CAND[64s + 63]``, and hypothesis h
has the index i = h + 13.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Word
     - Fields
   * - ``CAND[64s + i]``
     - [31] valid (metric at or above ``THRESHOLD``), [30] polarity (0 when
       the NRZI level before the training is 1),
       [29:24] ``lag_half`` (the peak starts 2 ``lag_half`` samples after
       the block start), [23:0] metric
   * - ``CAND[64s + 32 + i]``
     - combined correlation at the peak, {Im[31:16], Re[15:0]}, each
       shifted right by 10
   * - others
     - not written

A lane writes both words of its job at the end of the job, so the table of a
running hop mixes the current pass with earlier ones. Words for hypotheses
outside the span are left from earlier hops. Writes get SLVERR.

When requests meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - AXI4-Lite write and read valid in the same cycle
     - The write is taken first and answered. The read is accepted after
       the write response has been taken, and it sees the write.
   * - write and read to one address
     - Accesses are performed one at a time in the order accepted, so a read
       returns the value after every earlier accepted write.
   * - write address valid without write data, and a read
     - The read goes first, because a write is accepted only with both.
   * - reference write while ``CTRL.run`` is 1
     - SLVERR, the reference is unchanged.
   * - reference write after run is cleared, hop still busy
     - SLVERR until both run and busy are 0. The hop in progress keeps using
       the old reference to its end.
   * - candidate write (lane) against a lane's reference read
     - The reference read goes first and is never stalled. The candidate
       write waits. Two lanes never read the reference in the same cycle.
   * - reference or candidate window access against lane reads, candidate
       writes and decoder reads
     - The window goes last and waits at most 256 + 2 ``LANES`` + 27
       ``clk`` cycles (287 at two lanes), then completes. It is never refused
       for this.
   * - CAND read or decoder read against a candidate write to one word
     - Either the old or the new word is returned, never a mix. The decoder
       reads a stream's table only after every lane job of that pass has
       written it.
   * - new record with the FIFO full
     - Dropped whole, ``DROPPED`` + 1, ``IRQ_STATUS`` bit 2. Space is judged
       at the start of the cycle, so a record that arrives in the cycle in
       which the last word of a full FIFO leaves is dropped.
   * - ``ch_strobe`` during a core reset
     - Ignored, no sample is captured and ``TIME`` does not move. After
       release, the first strobe sampled at edge 3 or later is sample 0.
   * - core reset with an accepted AXI4-Lite access not yet answered
     - Answered with SLVERR (``rdata`` 0) once the slave sees the reset,
       also for an access accepted in the cycle the reset arrives. A late
       response from the core is discarded.
   * - AXI4-Lite reset alone
     - The core keeps running, registers and counters keep their values,
       channelizer and message ports are unaffected. An access in flight
       gets no response.
   * - both resets together
     - Each acts as above. The slave accepts nothing until both have ended.
   * - hop boundary while a hop is busy (overrun)
     - The running hop is abandoned. Every unit drops its job within 16
       cycles, and records already written stay. ``OVERRUNS`` counts up and
       ``IRQ_STATUS`` bit 1 is set at the sixth ``clk`` edge after the edge
       that samples the strobe of sample 128k - 1. The new hop starts on the
       new block after the flush if run is 1, and its busy count starts at
       the boundary.
   * - an event and a w1c write of its ``IRQ_STATUS`` bit in one cycle
     - The bit stays set.
   * - a write to ``HOP_MAX`` performed at the ``clk`` edge before busy
       falls, or later
     - ``HOP_MAX`` is 0 afterwards. ``HOP_LAST`` takes the hop. A write
       performed two or more edges earlier leaves the hop's count in
       ``HOP_MAX``.
   * - ``THRESHOLD`` written during a hop
     - Jobs of that hop may see either value. Change it while busy is 0 for a
       clean hop.
   * - ``GAIN_CTRL``, ``GAIN_MANUAL`` or ``GAIN_DELAY`` written
     - Takes effect at the next hop boundary.

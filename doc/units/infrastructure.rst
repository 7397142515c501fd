Infrastructure units
~~~~~~~~~~~~~~~~~~~~

The infrastructure units hold everything that the search and decode datapaths
share: the capture of the channelizer samples and the gain loop, the sample
ring and its arbiter, the reference and candidate memory, the record FIFO, the
register file behind the AXI4-Lite slave, and the wrappers around kit cells.
All of them run on ``clk`` and ``core_rst_n`` except the AXI4-Lite half of
``aisrx_regs``, which runs on ``aclk`` and ``axi_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Module
     - Clock, reset
     - Contents
   * - ``aisrx_capture``
     - ``clk``, core
     - capture registers, rounding to 8 bits, sample counter, ring writes,
       ``hop_tick``, gain loop, gain history
   * - ``aisrx_ring``
     - ``clk``, core
     - four 512x32 banks, the port 0 arbiter and the capture fence
   * - ``aisrx_refcand``
     - ``clk``, core
     - one 512x32 (reference and candidate table) and its arbiter
   * - ``aisrx_msgout``
     - ``clk``, core
     - four record slots, ``msg_`` output register, ``DROPPED``
   * - ``aisrx_regs``
     - both
     - AXI4-Lite slave on ``aclk``, register file and window access on
       ``clk``, ``irq`` register on ``aclk``
   * - ``aisrx_sram_512x32``, ``aisrx_sram_256x32``
     - ``clk``, none
     - kit macro with a read data register on each port
   * - ``aisrx_clock_gate``
     - gated clock
     - ``sky130_fd_sc_hd__sdlclkp_1``
   * - ``aisrx_reset_sync``
     - own clock
     - three plain D flops, bypassed in test mode

Every SRAM wrapper registers ``dout`` of each port in a flop next to the
macro. That register loads only on the edge after a read was presented, so a
read presented in cycle t shows its data from cycle t + 2 until the next read
on that port completes. Writes leave it alone.

Resets and their minimum length
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A reset port passes three flops in its own domain, so the logic behind it sees
the reset three edges late and for as many edges as the port was sampled low.
Every control flop behind it clears on the first edge at which it sees the
reset, since the reset is synchronous. The minimum length is therefore set by
the few places that need more than one edge, plus one edge that an
asynchronous port edge can lose against the first flop.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Must happen while the reset is seen
     - ``clk`` edges
     - ``aclk`` edges
     - Reset
   * - control state of ungated logic clears
     - 1
     -
     - ``rst_n``
   * - a gated unit opens its clock gate, then clears on the next edge
     - 2
     -
     - ``rst_n``
   * - the AXI slave sees the core reset on an ``aclk`` edge, answers its
       outstanding access and zeroes its handshake toggles
     - 2
     - 1
     - ``rst_n``
   * - the slave clears
     -
     - 1
     - ``aresetn``
   * - the ``clk`` side of the handshake sees ``axi_rst_n`` and zeroes its
       toggles
     - 2
     - 1
     - ``aresetn``

So ``rst_n`` needs 2 + 1 = 3 ``clk`` cycles and ``aresetn`` needs 1 + 1 = 2
``aclk`` cycles. The specified 8 ``clk`` and 8 ``aclk`` cycles leave 5 and 6
cycles spare. Both clocks must run during either reset, because the other
domain has to see it.

A gated unit (lane, FFT, decoder, canceller) only clears if its clock runs
during the reset. Its gate enable register must therefore be set while
``core_rst_n`` is low, for example ``enable <= !core_rst_n || busy || start``.
The gate's latch passes the register on the next low phase, so the unit's
flops get the reset on the second edge.

At the channelizer port the three flops show up as follows. After ``rst_n``
rises, the strobes sampled at the first two ``clk`` edges still meet
``core_rst_n`` low one stage after the capture register and are dropped, and
the strobe sampled at the third edge or later becomes sample 0. ``ch_gain``
and ``msg_valid`` take their reset values at the fourth edge after ``rst_n``
falls.

Handshakes between ``clk`` and ``aclk``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The slave takes one access at a time. It latches the address, data and
strobes into request registers and flips ``req_toggle``. The ``clk`` side keeps
``req_seen`` and acts when the two differ. It answers by loading the response
registers (``resp_error``, ``resp_rdata``) and flipping ``resp_toggle``, and the
slave acts on a difference with its own ``resp_seen``. Every path between the
two sides is a plain register-to-register path, timed at 13.02 ns, and the
request and response registers are stable for at least one ``aclk`` cycle
before the other side reads them.

A register read with an idle core side goes like this (``clk`` cycles are
numbered from the first ``aclk`` cycle in which ``arvalid`` is high):

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - ``aclk``
     - ``clk``
     - Slave
     - Core side
   * - 0
     - 0, 1
     - sees ``arvalid`` in idle, sets ``arready`` for the next cycle
     -
   * - 1
     - 2, 3
     - ``arready`` high, handshake at the end, request registers loaded,
       ``req_toggle`` flips
     -
   * - 2
     - 4
     -
     - sees the toggle differ, latches the request
   * - 2
     - 5
     -
     - decodes and reads the register, loads the response and flips
       ``resp_toggle`` at the end
   * - 3
     - 6, 7
     - sees ``resp_toggle`` differ at the end (the edge ending ``clk``
       cycle 5 is an ``aclk`` edge, where the old value is still sampled),
       sets ``rvalid``
     -
   * - 4
     - 8, 9
     - ``rvalid`` high, handshake with ``rready`` at the end
     -

A register write runs the same way, with ``awvalid`` and ``wvalid`` together.
The register takes its new value at the end of ``clk`` cycle 5, together with
the response toggle, and ``bvalid`` rises in ``aclk`` cycle 4. A window access
raises ``win_req`` at the end of ``clk`` cycle 5. A write is answered when it is
granted, and a read when its ``win_rvalid`` arrives two cycles after the grant,
so an ungranted wait of w ``clk`` cycles moves ``rvalid`` from ``aclk`` cycle 5
by about w/2 ``aclk`` cycles.

Both toggle pairs restart from 0 whenever either reset is seen. The slave
reads ``core_rst_n`` directly on ``aclk``, and the ``clk`` side reads
``axi_rst_n`` directly on ``clk``. When the slave sees ``core_rst_n`` low with
an access accepted and not answered, it answers SLVERR with ``rdata`` 0 and
zeroes ``req_toggle`` and ``resp_seen``. The core side has zeroed
``resp_toggle`` by then, so a response flipped just before the reset is
never seen. Its ready signals are registers, so an access can still be
accepted in the ``aclk`` cycle in which ``core_rst_n`` falls, and it is answered
the same way. The slave's ready and valid outputs are gated with
``axi_rst_n``, so they drop in the cycle the AXI reset is seen instead of one
cycle later.

Arbiters
^^^^^^^^

Every arbiter is fixed priority and grants in the request cycle. The macro
takes the granted request at the end of that cycle, and read data comes back
two cycles later. A client holds its request steady until it is granted.

.. list-table:: Ring, port 0 of each bank
   :header-rows: 1
   :widths: 18 12 70

   * - Client
     - Priority
     - Worst wait
   * - capture
     - 1
     - none. One write to all four banks per strobe
   * - canceller
     - 2
     - 1 cycle, since strobes are at least 64 cycles apart
   * - decoder
     - 3
     - 1 cycle plus the canceller's requests to the same bank
   * - FFT
     - 4
     - 1 cycle plus the canceller's and decoder's requests to the same bank

Clients on different banks are granted in the same cycle. The schedule never
runs the FFT, the decoder and the canceller of one stream together, so in
practice each waits at most one cycle per strobe.

The capture fence keeps canceller writes off slots that already hold samples
of the next hop. A hop with block start B runs while samples N + 1 onward
(N + 1 = B + 896) land in the 128 slots just below B, and a pass may cancel a
burst that starts up to 19 samples before B. The ring registers the segment
of those slots (B[9:7] - 1) and the number of samples since the boundary
(``sample_count`` - B - 896, in 11 bits) every cycle. A canceller write
loses the mask bits of each half whose slot lies in that segment below the
count, in the cycle it is granted, and the rest of the word is written as
usual. For example, with B = 128 and strobes 64 cycles apart, samples 1,024
to 1,140 have taken slots 0 to 116 about 7,500 cycles into the hop. A
canceller write to word 58 (samples 116 and 117) then writes only the half of
sample 117.

The count comes from ``sample_count``, which leads the ring write by one
cycle. That cycle carries the capture write itself, which no other client is
granted against, so the fence is exact. At an overrun the registers still
describe the old hop in the cycle in which the flush reaches the canceller,
so its last request cannot land on the new samples either.

.. list-table:: Reference and candidate memory, port 0
   :header-rows: 1
   :widths: 26 12 62

   * - Client
     - Priority
     - Worst wait
   * - lane reference reads
     - 1
     - none. Lanes start 300 cycles apart, so two lanes never read in one
       cycle, which an assertion checks
   * - lane candidate writes
     - 2
     - one lane's first stage of 256 reference reads. Lower lane first
   * - decoder candidate reads
     - 3
     - 256 + 2 ``LANES`` cycles
   * - register window
     - 4
     - 256 + 2 ``LANES`` + 27 cycles (a decoder scan of one stream), 287 at
       two lanes

Capture and the gain loop
^^^^^^^^^^^^^^^^^^^^^^^^^

Nothing sits in front of the capture registers, and the strobe register has
no reset. The reset is applied one stage later, on the rounded sample's valid
flag. Counting from the edge that samples a strobe:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Effect
   * - 0
     - ``ch_strobe``, ``ch_i`` and ``ch_q`` in the capture registers
   * - 1
     - 8-bit I and Q of all four streams, sample index n, ``TIME`` = n + 1
   * - 2
     - ``cap_req`` with address n[9:1] and byte mask 0011 (even n) or 1100
       (odd n), magnitudes registered
   * - 3
     - macro takes the ring write, peak updated, ``hop_tick`` when
       n mod 128 = 127
   * - 4
     - new ``ch_gain``, gain history slot and ``gain_delay`` (at a boundary)

The peak of each stream is the largest max(\|I\|, \|Q\|) of the 8-bit samples
since the last boundary, and it restarts at 0 after each boundary. The word
chosen after sample 128k - 1 goes into history slot k mod 16, the slot that
covers samples 128k + D to 128k + D + 127. ``gain_delay`` is ``GAIN_DELAY``
latched at the same boundary, so a reader of the history sees one D for a
whole hop.

The loop steps at most one word (6 dB) per hop, and the delay D decides how
much of a hop still runs at the old word. As an example, take stream 0 with a
steady tone of amplitude 51,200 in ``raw`` units, starting from the reset
word 8. At g = 8 the channelizer clips and the 8-bit peak is 127, at g = 7 it
is 100 and at g = 6 it is 50.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Hop
     - Word, D = 16
     - Peak, D = 16
     - Word, D = 0
     - Peak, D = 0
   * - 0
     - 8
     - 127
     - 8
     - 127
   * - 1
     - 7
     - 127
     - 7
     - 100
   * - 2
     - 6
     - 100
     - 7
     - 100
   * - 3
     - 6
     - 50
     - 7
     - 100

With D = 16, samples 128 to 143 of hop 1 still run at word 8 and clip, so the
loop steps once more than it needs to and settles at 6. Nothing in the loop
undoes this, because 50 lies inside the 30 to 119 dead band. With D = 0 it
settles at 7. ``model/aisrx/capture.py`` gives these numbers.

Where requests meet
^^^^^^^^^^^^^^^^^^^

The outcomes seen at the ports are listed in the interface document (When
requests meet). This is how the logic produces them.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Mechanism
   * - AXI write and read valid together
     - The idle slave picks the write when ``awvalid`` and ``wvalid`` are
       both high, and looks at ``arvalid`` only when it is idle again, so the
       read reaches the core after the write has been performed.
   * - reference write while running or busy
     - The core side checks ``CTRL.run`` and ``busy`` in the cycle it decodes
       the access and answers SLVERR without raising ``win_req``. Run cannot
       rise while the write waits for the port, because the slave takes one
       access at a time.
   * - candidate write against lane reference reads
     - The reference read wins the port every cycle and the write waits.
       Lanes write their two candidate words only at the end of a job.
   * - window read against a candidate write to one word
     - One port, one access a cycle, so the read returns the whole word
       before or after the write.
   * - new record with the FIFO full
     - ``rec_push`` is compared with the slot count held at the start of the
       cycle. A slot is freed when its fifth word moves into the output
       register, and only the next cycle can use it.
   * - strobe during a core reset
     - The capture register takes it, but the valid flag behind it is held
       at 0 while ``core_rst_n`` is low.
   * - core reset with an AXI access outstanding
     - Answered with SLVERR by the slave, as described above. A register
       write performed just before is undone by the reset itself.
   * - AXI reset with an access outstanding
     - The core side drops the access when it sees ``axi_rst_n`` low. A write
       already granted or performed stays, so a write is whole or absent.
   * - an event and a w1c clear of one ``IRQ_STATUS`` bit
     - The new status is (status and not cleared) or events, so the event
       wins.

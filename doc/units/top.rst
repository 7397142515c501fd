Top level and scheduler
~~~~~~~~~~~~~~~~~~~~~~~

``aisrx`` instantiates the units and the two reset synchronizers
(``u_core_reset`` on ``clk``, ``u_axi_reset`` on ``aclk``) and holds no logic
of its own. ``scan_out`` is tied low until the chains are stitched in the
flow. The lanes are the generate loop ``g_lane[l]``, ``l`` from 0 to
``LANES`` - 1, and share one job bus from the scheduler. The reset value of
``THRESHOLD`` is a parameter of ``aisrx_regs`` that the top sets from the
model (``reference.THRESHOLD``), and ``model/test_receiver.py`` fails when the
two differ.

Scheduler
^^^^^^^^^

``aisrx_sched`` keeps one small state machine per stream and one busy flag
per unit. At a hop boundary every stream enters the FFT queue at pass 1. A
stream then moves through FFT, lane jobs (one per hypothesis, issued in
increasing index ``i = h + 13``), a wait for its last job, and decode. When
the decoder reports ``dec_next`` and the pass limit allows, the stream goes
back to the FFT queue at the next pass, and otherwise it is finished. The hop
ends when all four streams are finished.

There is no barrier between streams. The single FFT unit, the single decoder
and the next free lane each serve the waiting stream with the lowest
(pass, stream) pair. We chose pass before stream so that the streams move
through their passes together, and the lanes still have pass 3 jobs of other
streams while one stream decodes. The only idle tail of a hop is then the
last decode. Lane starts are at least 300 cycles apart so that no two lanes
run their first stage at the same time, and the lowest-numbered free lane
takes the job.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Action
   * - ``hop_tick``, run set, primed
     - ``busy`` rises two cycles later, ``block_start`` = ``hop_newest`` -
       895, span and pass limit are latched for the hop
   * - ``fft_done``
     - stream's jobs become eligible
   * - lane free, 300 cycles since the last start
     - next job of the first eligible stream
   * - last ``lane_done`` of a pass
     - stream waits for the decoder
   * - ``dec_done``
     - next pass (``dec_next`` = 1 and pass below the limit) or finished
   * - ``hop_tick`` while busy
     - ``flush``, overrun event, new hop 16 cycles after ``flush``

``primed`` is set once the sample counter has advanced 1,024 samples since
``run`` rose, and the hop decision uses ``hop_newest`` against the same start
index, so a hop never starts on a ring that holds samples from before ``run``.
``HOP_LAST`` is the number of cycles with ``busy`` set in the last hop that
finished, and ``HOP_MAX`` its largest value since reset or the last write.
A flushed hop updates neither, since its figure would only say that the hop
was cut off.

Hop timeline
^^^^^^^^^^^^

The timeline below is the workload case at ``LANES`` = 2, where every stream
runs three passes of 27 jobs, taken from an RTL simulation at 6b4870b. Cycles count from
the rise of ``busy``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Cycles
     - Example
   * - FFT of one stream
     - 1,059
     - stream 0 pass 1 from 1 to 1,060
   * - lane job
     - 965
     - first job on lane 0 from 1,062 to 2,027
   * - decode with cancellation
     - 7,653 to 8,143
     - stream 0 pass 1 from 14,601 to 22,744
   * - last lane job ends
     -
     - 158,014
   * - last decode (stream 3, pass 3)
     - 7,653
     - 158,017 to 165,670
   * - hop (``HOP_LAST``)
     - 165,672
     - against the budget of 230,000

The lanes are busy almost without a break: 162 jobs a lane at 965 cycles is
156,330 cycles, and the first FFT and the last decode add most of the rest.
With three lanes the same case takes 113,754 cycles (a run at 6b4870b with
``LANES`` set to 3 in a copy of ``rtl/aisrx.sv``), 0.69 of the two-lane hop.
The 300-cycle stagger still keeps every lane fed, and the twelve decodes,
about 8,000 cycles each and one at a time, keep up with the lanes, so the last
lane job ends at 106,096 and the last decode at 113,752.

Model structure
^^^^^^^^^^^^^^^

``model/aisrx/receiver.py`` runs the whole receiver on a record of raw
samples and the register writes made before ``run``. It first runs the
capture path (channelizer gain, rounding to 8 bits, gain loop) over the whole
record, because nothing the hops do feeds back into it. Samples then enter a
ring of four 512-word banks one at a time, and at every hop boundary after
priming the model runs each stream's passes on the ring as it stands: FFT
(``fft.py``), one lane job per hypothesis (``lane.py``) into a candidate
table, decode (``decoder.py``) and, for a new good frame, cancellation
(``canceller.py``). Taking the hop at its boundary gives the RTL's result,
because the samples that arrive during a hop only replace ring words that no
pass reads. ``model/aisrx/sched.py`` holds the hop timing and the pass order.

The streams are independent, so the model runs them one after the other. The
RTL interleaves them, and the order of records from different streams within
a hop depends on timing. Records of one stream leave in pass order and all
records of a hop leave before those of the next hop, so the testbench
compares each stream's records in order and the streams of one hop as a set.
``records.hex`` lists them by hop, stream and pass.

``model/make_cases.py`` builds the test cases in ``tests/cases`` from message
27 bursts (``ais.py``) and writes the files the testbench reads.
``model/test_receiver.py`` runs the model on every case, checks each record
against the transmitted bursts (data, time within one sample, hypothesis
within 300 Hz of the Doppler) and what each case is meant to show, and
checks that the committed ``records.hex`` files are current.

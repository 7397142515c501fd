Run 029: overlapping pairs kept apart, in a new layout
======================================================

Run 029 builds the block from an empty folder with the decoder's new carrier
correction and timing search and the canceller's location of each burst
(c95f222). Thread counts are the Makefile's (8 to placement, 12 from the tree
on). Every timing figure is at the slow corner (ss) unless named otherwise,
and "the kit's extraction" is the ECO's, as in run 027.

- ``make gds`` at commit c95f222 from an empty folder (``/var/cache``), with
  one restart by hand in the ECO (below), then the whole sign-off twice, at
  26de9b6 and at 220e3e8. The commits in between change only the testbench's
  tail limit, documents, records and the pending list.

What changed in the design
--------------------------

A weaker burst 6.5 to 9 dB below a stronger one on the same stream was lost,
and often the stronger one with it. Two estimates of the stronger burst were
pulled by the weaker one:

- The coarse carrier is the angle of the lag-16 autocorrelation over the
  training. The weaker burst's training repeats every 16 samples too and
  adds its own term in proportion to its power, which moved the step by 50
  to 85 Hz. With the other burst present the detector failed beyond about
  50 Hz.
- The start was the offset whose lattice sum, one sample a symbol, was
  largest. The weaker burst moved that choice by a sample, and the canceller,
  subtracting the stronger burst a sample off, left about a tenth of its
  power over the weaker one.

The mend (c95f222), in the RTL, the model and the specification together:

- The turn between the lattice sums over boundaries 0..16 and 16..32 of the
  winning start level corrects the coarse step. With the training removed
  by the lattice, the other burst enters only through cross terms.
- The timing is the offset (-2..2) whose correlation with the whole GMSK
  waveform of training and start flag (a table of 128 phases) has the most
  power, and its sum seeds the phase reference.
- Before the subtraction the canceller correlates the first 512 samples at
  the decoder's start and one sample either side, keeps the start with the
  most power, and corrects the step by the turn between the halves of that
  correlation. The detector's turns had left the stronger burst up to
  6.4 Hz off (2.9 Hz after the correction), which over 700 samples left a
  residue large enough to pull the weaker burst's estimates in the next
  pass.
- The record takes the located start, and its hypothesis and fine offset
  come from the final step, so a burst taken from a neighbouring candidate
  keeps its Doppler (a burst at -1,800 Hz had been recorded at -1,350 Hz).
- The CORDIC became a module with 20-bit inputs, one in each unit, and the
  decoder reads the next ring word ahead for its sequential jobs.

The model test ``model/test_overlap.py`` and the bench's ``pairs`` case were
seen to fail before the mend:

.. list-table:: Both bursts recorded at their hypothesis, fine offset 0, start and level
   :header-rows: 1
   :widths: 40 20 20 20

   * - Draws
     - Before (f123e2e)
     - After (c95f222)
     - After, in passes 1 and 2
   * - carrier case (40)
     - 0
     - 40
     - 39
   * - start case (40)
     - 28
     - 40
     - 40
   * - random pairs at 6.5 dB (60)
     - 31
     - 60
     - 59
   * - random pairs at 8 dB (60)
     - 52
     - 60
     - 60
   * - random pairs at 9 dB (60)
     - 55
     - 60
     - 60
   * - bench case ``pairs``, records of 8
     - 0 (``CRC_FAILS`` 8)
     - 8
     - 8

In the two late draws the lanes gave the stronger burst's best candidate a
lag on a sidelobe of the training (17 and 24 samples late), outside the
decoder's window, so it came in pass 2 and the weaker one in pass 3. Three
bursts on one stream (70, 34 and 18) are all recorded in 23 of 40 draws, none
before; the test reports this without a limit.

The cost is time. A recorded and cancelled burst takes 11,044 to 11,709
cycles in the unit testbench (6,654 to 6,706 before), and the bench's
``history`` run measured a decode with cancellation 10,993 cycles longer than
an empty one, over its limit of 8,941 (the old tail of 10,000). The hop
budget's tail is now 13,000 cycles and its worst hop 210,640 against the
limit of 230,000 (specification, Hop and cycle budget). The workload case
measures 169,125 cycles (164,751 before). The read-ahead saved about 1,850
cycles of a recorded burst. Synthesis grew from 131,811 to 145,149 instances
(+12.8% on the plan's 128,640), the decoder from 23,378 to 28,466 and the
canceller from 11,376 to 16,374.

Mutants: the function group passed (mutants 2 of 2 items), with 26 of 30
caught and 14 of 20 in control (18 before). Of the four new control
survivors, three cannot change the ports (specification, Verification,
Not covered) and one is a weakness of the bench.

Stage by stage
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 029
     - Run 027
   * - Synthesized instances
     - 145,149 (+12.8% on 128,640)
     - 131,811
   * - Utilization, synthesized cells with scan flops
     - 34.9% of 2.827 mm2
     - 31.9%
   * - Placed setup, hold (ideal clocks)
     - +0.461 ns, +0.059 ns
     - +0.243 ns, +0.056 ns
   * - Tree stage setup, hold
     - +0.272 ns, +0.050 ns
     - +0.137 ns, +0.054 ns
   * - ``clk`` insertion at the tree stage
     - mean 4.286 ns, 3.938 to 4.542 ns, skew 0.604 ns
     - mean 4.245 ns, skew 0.636 ns
   * - Clock balance
     - 24 ``clkbuf_2`` stages, target 5.648 ns
     - 94 stages, target 6.094 ns
   * - Global-route stage end, setup and hold
     - +0.052 ns, -0.215 ns
     - -0.084 ns, -0.039 ns
   * - Overflow after the stage's route
     - 437 gcells (met3 196, met2 129, met1 92, met4 20)
     - 408 gcells
   * - Detailed routing
     - 0 violations, 1 h 29 min, antenna rounds 131, 5, 1, 1, 0
     - 0 violations, 33 min

The new logic sets the worst paths up to global routing: the canceller's
CORDIC (``vector_x``) and trial power, the decoder's CORDIC and shape
squares. Placement and the tree stage both end above their margins, and
the global-route stage ends on its margin of 0.05 ns.

The one hold miss at the global-route stage, -0.215 ns at ff, is a scan
path inside the canceller's CORDIC (``vector_x[2]`` to ``vector_y[1]/SCD``).
Its capture clock runs through ``clkbuf_5_25__f_clk``, a last-level net of
0.677 pF with a slew of 0.47 ns at ff, whose leaf buffer then takes 0.56 ns,
so the capture edge comes 0.68 ns after the launch. Hold repair stopped at
-0.213 ns (``RSZ-0064``). The routed block read -0.058 ns of hold at ff before
the ECO (the path was not reported), and the ECO's timing round left
+0.049 ns. Detailed routing ran beside a clean
CI run of the same commit, which is why it took longer than run 027's.

ECO
---

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - On the kit's extraction
     - Before
     - Design round
     - Timing round
   * - setup WNS (ss)
     - -0.294 ns (TNS -1.843)
     - -0.354 ns
     - +0.044 ns
   * - hold WNS (ff)
     - -0.058 ns
     - -0.058 ns
     - +0.049 ns
   * - pins over the slew limit
     - 323
     - 79
     - 77
   * - pins over the capacitance limit
     - 0
     - 2
     - 2
   * - cells
     -
     - 36 resized, 66 added, 22 removed
     - 49 resized, 10 added

The design round buffered 6 macro outputs, repaired 88 nets over a limit on
the extraction and left the 7 clock nets over 0.5 ns alone. Its reroute
pushed two pins over their capacitance limit, so it failed its own verdict
(``FLW-0979``: 0 before, 2 after), as run 027's did on one pin. As in run 027,
its database (``5_2_eco_design-failed.odb``) was copied to
``5_2_eco_design.odb`` by hand and ``make gds`` went on with the timing round.
Both rounds added no routing or antenna violation.

Routed timing on the kit's extraction after the ECO (``make routed-timing``):
setup +0.044 ns, hold +0.049 ns. The slack correlation passes with 500 of 500
endpoints within 0.4 ns (median -0.022 ns, range -0.392 to +0.284 ns). The
margins check fails, but now only as optimistic: no stage ends below its
margin, while synthesis (+0.110 ns), placement (+0.111 ns) and the tree
(+0.072 ns), each less its margin, are above the routed +0.044 ns.

Sign-off
--------

Netlist simulations on ``6_final.v``: the scan flush passes through the 8
chains (13,091 flops) and the four-state run after reset passes.

The first whole sign-off ran at 26de9b6, beside nothing else, in 57 minutes:
``SIGNOFF FAIL aisrx (not signed off): 25 passed; failed: equiv, rtl,
electrical, record``.

- Equiv and rtl passed every item of the design. Each failed only on its
  pending rows from run 027, for which nothing failed any more ("nothing
  fails under the pending row ... remove the row"), and those rows were
  removed (220e3e8).
- Electrical failed on items that had no row: at ff, 6 clock pins over
  0.5 ns and one spectrum-bank read data pin at 34.08 fF. Rows for both were
  added with run 029's figures at every corner.
- Record compared the run's figures with run 027's recorded ones, which the
  new logic moved (synthesized cells 145,140 against 131,802, cell area,
  wire length, timed endpoints, power and the hop).

The second whole sign-off ran at 220e3e8 with ``--record``, which wrote
``runs/signoff.csv``: ``SIGNOFF OPEN aisrx (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record``, in 56 minutes. Equiv and rtl pass (rtl with 739 of 39,958 compare points resting on 20,000 random cycles rather than a proof), and electrical is open on its rows.

.. list-table:: Run 029's sign-off figures (220e3e8)
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Figure
   * - slack
     - 36 of 36 items: func setup +0.0439 ns at ss (``u_msgout/slot_data[3][15]``), hold +0.0494 ns at ff; shift met
   * - electrical (open)
     - slew: 77 pins at ss, 8 at tt, 6 at ff in both modes (worst ``clkbuf_leaf_67_clk/A``, 1.143 ns at ss); capacitance: ``dout1[3]`` of spectrum bank 1 at 39.87, 37.70 and 34.08 fF and ``dout0[20]`` of ring bank 3 at 31.55 and 31.28 fF (ss, tt) against 27.56 fF
   * - clocks, corners, sdc, constrained, exceptions
     - all items pass
   * - bench, gatesim, coverage, mutants
     - 16 of 16; 24 of 24; lines 98.92%, branches 97.86%; 26 of 30 and 14 of 20 in control
   * - equiv, rtl, structure, crossings
     - pass
   * - drc, lvs, antenna, routing, grid, macros, placement
     - pass
   * - ir (estimate)
     - 0.34% (6.05 mV) on VSS, 0.33% on VDD
   * - power (estimate)
     - 163.50 mW at tt on the workload, 83.69 mW of it in the macros (158.16 mW on run 027)
   * - recorded figures
     - synthesized cells 145,140, cell area 1.347 mm2, wire length 5.874 m, 72,893 timed endpoints, hop 169,125 cycles

Not done or not checked: the hand-off views were not built from run 029, so
``make views-check`` did not run on it. The lock check reads N/A from a
checkout outside the project's own folder. Electrical stays open.

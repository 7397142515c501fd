Run 035: the ECO's closing round, and the whole sign-off of the RTL at 59e4c4a
=============================================================================

Run 035 takes the RTL at 59e4c4a from an empty build folder to the GDS with
the flow at 9046a29, whose ECO has a third round: where the timing round
leaves setup or hold negative on the kit's extraction, the closing round
repeats its repair on the timing round's routed database
(``flow/eco.tcl``). Every other input is run 034's, and thread counts are
the Makefile's (8 to placement, 12 from the tree on). Timing figures are at
the slow corner (ss) unless named.

Stages before the ECO
---------------------

Every stage up to the ECO's timing round gave run 034's figures again:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Result
   * - Synthesis
     - 157,883 instances (38.0% of the placeable core)
   * - Placement
     - setup +0.338 ns (below its margin of 0.35 ns), hold +0.043 ns
   * - Tree stage
     - setup +0.165 ns (below its margin of 0.20 ns), hold +0.049 ns
   * - Global-route stage
     - first route 115 gcells of overflow (44.36% used), the stage's route
       149 (44.54%); setup +0.075 ns, hold +0.051 ns
   * - Detailed routing
     - 0 violations (elapsed 1 h 18 min for the rounds, 8 min for the
       antenna round)

ECO
---

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Round
     - Setup, ss
     - Hold, ff
     - Slew pins
     - Cap pins
     - Changes
   * - before
     - -0.254 ns
     - -0.040 ns
     - 319
     - 2
     -
   * - design (51 min)
     - -0.128 ns
     - -0.041 ns
     - 11
     - 1
     - 60 resized, 95 added, 22 removed
   * - timing (27 min)
     - -0.000 ns
     - +0.052 ns
     - 11
     - 1
     - 3 resized, 4 hold buffers added
   * - closing (30 min)
     - +0.053 ns
     - +0.052 ns
     - 11
     - 1
     - 2 resized

Each round left 0 routing and 0 antenna violations, and each verdict
passed. After the timing round one setup endpoint was under zero,
``u_sched/start_ok_q`` (-0.000 ns on the ECO's extraction; sign-off read
run 034's identical route at -0.000128 ns, from ``u_capture/hop_newest[9]``).
The closing round sized one gate in ``u_sched`` (``nor2_1`` to ``nor2_2``)
and one buffer in the canceller's trial correlators (``clkbuf_8`` to
``buf_8``), read +0.053 ns after its sizing, and kept it after its reroute;
the worst endpoint is then ``u_canceller/pass_step[15]``. The finishing stage's own report (the platform's pattern rules)
reads setup +0.147 ns and hold +0.042 ns.

Sign-off
--------

The whole sign-off in both modes (``make signoff RECORD=1``) had passed
lock, design, size, structure, bench (16 of 16), coverage, placement, grid
and LVS, with mutants open on the control group, when this record was
written; the other checks had not ended.

Not done
--------

The rest of the whole sign-off, and the netlist simulations, stage margins,
slack correlation and hand-off views of ``make signoff``.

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

The whole sign-off in both modes (``make signoff RECORD=1``, at 9046a29):

- passed: lock, design, size, structure, bench (16 of 16), coverage,
  placement, grid, LVS (11 of 11), antenna, crossings, parasitics, slack
  (36 of 36: func setup +0.053 ns at ss, hold +0.052 ns at ff; shift setup
  +7.205 ns at ss, hold +0.052 ns at ff), corners, gatesim (24 of 24),
  power, macros, DRC, exceptions, clocks, constrained, sdc and IR;
- open on pending rows: mutants (control group, 13 of 20) and electrical at
  ss: 11 pins over the 0.5 ns slew limit in both modes (5 on the clock
  tree's upper levels, worst the root's ``clkbuf_0_clk/A`` at 0.617 ns, and
  6 data pins up to 0.529 ns) and ``dout0[2]`` of ring bank 0 at 33.28 fF
  against 27.56 fF (33.18 fF at tt, 30.46 fF at ff);
- failed: electrical, on the pending rows for slew at tt and ff, under
  which nothing fails any more (the rows are removed); equiv (5 of 6) and
  rtl (4 of 6), which find 4 of 527 macro inputs different, ``clk0`` and
  ``clk1`` of both lanes' scratch SRAMs, because the four clock-gate copies
  that drive them (``u_clock_gate/u_cell_529`` and ``u_cell_530`` in lane 0,
  ``u_cell_532`` and ``u_cell_533`` in lane 1) have no partner in the
  synthesized netlist, while the other copies of the same gates do; rtl
  also finds 18 of 14,238 registers' next states different, all through
  those copies. Run alone afterwards on the same database
  (``signoff run --only rtl``), rtl passed 7 of 7, with 1,009 of 43,316
  compare points resting on 20,000 random cycles; equiv was not run alone.
  The cause has not been found. The items have no pending row, since the
  check passes alone.

The scan flush (8 chains, 14,202 flops) and the four-state run (600 ``clk``
cycles, 11 control outputs free of X and Z) of ``make signoff`` pass on the
final netlist. The whole sign-off's ``--record`` wrote ``runs/signoff.csv``
(bench_hop_cycles 165,674, cell_area_um2 1.39138e+06, excepted_endpoints
13,293).

Not done
--------

The cause of the equiv and rtl differences. The stage margins, slack
correlation and hand-off views of ``make signoff`` had not ended when this
record was written.

Run 036: synthesis of the canceller's refinement, stopped for timing
====================================================================

Run 036 took the RTL at 5efec5d, whose canceller refines each half's
amplitude from five moment sums gathered for all three trial starts, into
the flow at the same commit (thread counts as in the Makefile). The
synthesized netlist missed the synthesis stage's margin by 3.2 ns, and the
run was stopped in global placement.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - RTL at 59e4c4a (run 035)
     - RTL at 5efec5d (run 036)
   * - Synthesized instances (``count_cells.py``)
     - 157,883
     - 191,360
   * - Standard-cell area
     - 984,821 um2
     - 1,184,254 um2
   * - Setup WNS at synthesis (ideal clocks, ss)
     - +3.260 ns (run 029)
     - -0.048 ns
   * - Minimum feasible density, first global placement
     - 0.49
     - 0.61 (the target of 0.55 raised to it)

The synthesis report (``flow/synth_timing.tcl``) gave::

  [INFO FLW-0962] synth: setup WNS -0.048 ns, TNS -0.073 ns, hold WNS -0.029 ns
  [WARNING FLW-0963] synth: setup WNS -0.048 ns is below the stage margin of 3.15 ns

Every endpoint under +3.3 ns lies in the canceller. The worst are the
refinement's divider quotient (``refine_q``, -0.05 ns, a radix-4 step), the
shared multiplier's operand registers (``real_operand_held``,
``imag_operand_held``, +0.10 and +0.17 ns), the refinement sums
(``refine_y_*``, +1.35 ns) and the main pipeline's moment sums
(``middle_energy_*``, ``middle_m3_*``, +1.37 to +1.66 ns), then the trial
module's moment sums (+2.32 to +2.99 ns). Paths that were above +3.26 ns
before, such as the amplitude multiplier's products (``p2_cos_product``,
+1.74 ns) and the trial powers (+1.92 ns), lost time to the operand
multiplexers that sharing the multipliers added. Placement and wiring of
this die cost about 2.9 ns on such paths in run 035, so the layout could not
close, and the moment and refinement arithmetic is cut into registered
slices before the next run.

Not run: placement to the end, and every later stage.

Run 017: the electrical causes fixed where they arise
======================================================

Run 017 is ``make gds`` from an empty build folder, started at commit e9d9bef
and restarted from the tree stage at commit 0eb0cab (the global-route stage's
clock cut was added while placement ran; synthesis, floorplan and placement
results of the first start were kept by their content stamps, which were
recomputed and found equal). Thread counts as pinned: 8 up to placement, 12
from the tree on. It is therefore not a clean run at one commit.

Why
---

Run 016 moved the fixes for run 015's open electrical and slack checks into
the ECO stage after routing, where they changed some 3,000 cells and cost the
detailed router over an hour of rounds. Reading run 015's final database
again, with placement's estimate (the fitted RC) instead of sign-off's
extraction, showed that most of sign-off's slew misses were there before any
routing: of the 2,678 pins that sign-off reported over 0.5 ns (antenna diodes
left out), 1,778 were already over 0.5 ns on that estimate, and only a tenth
of them read more than 1.7 times slower in sign-off. They lay on:

* constant nets in the radix-4 units and every gate behind them, whose input
  slew of up to 8 ns passed on through the gates (nets that the timing graph
  holds constant are skipped by ``repair_design``);
* the level-4 ``clk`` tree nets, 0.47 to 0.88 ns on the tree stage's own
  estimate (sign-off: up to 1.7 ns where the router took a net onto met1 and
  met2), and the clock input buffer's 2.1 mm net to the root (0.67 ns);
* the ``test_mode`` port's net (1.3 ns), which repair skips because the SDC
  holds ``test_mode`` by case analysis.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Why this way
   * - Every load of a constant net gets a tie cell of its own, and gates left
       without a load are removed, after scan stitching and before
       placement's ``repair_design``
     - ``flow/place_resize.tcl``, ``flow/constants.tcl`` (the ECO's code)
     - Folding the constants in synthesis (Yosys ``opt_hier`` across the kept
       modules, tried on this run's first synthesis) removed 30 registers
       that the parents' constants make constant, and sign-off's register
       correspondence (``--only rtl`` on that synthesis) then failed on 564
       registers. Placement is the first stage with cell locations.
   * - Placement's ``repair_design`` runs without the case analysis on
       ``test_mode``; the ECO's ``repair_design`` too
     - ``flow/place_resize.tcl``, ``flow/eco.tcl``
     - That step only repairs design rules and writes no SDC.
   * - ``SLEW_MARGIN = 20`` for every ``repair_design`` of the flow
     - ``flow/stages/place.mk``
     - A tenth of run 015's misses read 1.7 times slower in sign-off than on
       placement's estimate.
   * - Each last-level H-tree buffer moves to the median of its loads where
       that cuts their wire by a fifth (taken out again after this run)
     - ``flow/cts.tcl`` at 0eb0cab
     - Run 015's clkbuf_4_3_0_clk stood at the north edge of spectrum bank 0,
       440 um from all of its loads. Moving every level took clk's leaf mean
       from 3.90 to 4.33 ns in a trial on run 015's placement; the last
       level alone, to 3.97 ns. With the cut below it left the worst clock
       slew as it was and added skew (see Results).
   * - Each last-level H-tree net of clk is cut into two halves with a
       clkbuf_16 each, and the clock input buffer's net gets a repeater,
       at the start of the global-route stage
     - ``flow/clock_split.tcl``, ``flow/clock_edit.tcl``
     - On run 015's placement (tree stage with the move, then the cut read in
       a session of its own): worst clock slew at ss 0.46 ns (0.89 uncut),
       clk skew 0.81 ns (0.90), mean 4.54 ns (4.37). Cutting only the slow
       nets and adding repeaters on some halves gave 1.32 ns of skew. In the
       tree stage's own session the timing graph kept the old slews after
       the cut, and the balance pass then added 1,354 delay stages; the
       global-route stage reads the tree from the database.

Results
-------

Figures from this run's logs (``build/flow/logs``), slow corner unless named.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 015
     - Run 017
   * - Placement: constant nets split, tie cells, cells removed
     - none
     - 247 nets, 1,462 ties, 745 cells
   * - Placement's repair: slew misses found, buffers, resized
     - 1,285, 1,882, 1,175
     - 3,190, 2,512, 2,773
   * - Instances after placement's repair
     - 186,849
     - 188,522
   * - Placement setup / hold WNS (ns)
     - 0.228 / 0.056
     - 0.196 / 0.056
   * - Tree: clk mean at ss (ns), setup / hold WNS (ns), hold buffers
     - 4.297, 0.131 / 0.050, 188
     - 4.371, 0.192 / 0.049, 184
   * - Global route overflow (gcells)
     - 130
     - 124
   * - Global route setup / hold WNS (corrected parasitics, ns)
     - -0.335 / 0.025
     - -0.178 / 0.032
   * - Detailed routing: rounds to 0 violations, stage time
     - 17 rounds, 2 h 17 min
     - 9 rounds, 1 h 27 min (0 antenna nets after two antenna rounds)
   * - Routed, before the ECO, kit's extraction: setup WNS / TNS (ns), fast
       hold WNS (ns)
     - -1.117 / -34.796, -0.020 (run 016's reading of run 015's route)
     - -0.512 / -13.969, +0.012
   * - Routed, before the ECO: pins over the 0.5 ns slew limit at ss
     - 1,635 with the constant nets already split by the ECO (run 016,
       attempt d); sign-off read 3,186 unsplit
     - 398
   * - ECO: constant nets still found
     - 265
     - 17 (tie nets that had gained an antenna diode as a second load)

The ECO stage then failed its own check, and the run has no GDS::

    ECO: 9 clock buffers added
    ECO: 69 macro outputs buffered at the pin
    ECO: 205 pins over their slew limit after the design repair
    ECO: setup WNS -0.493 ns after sizing     (-0.517 after buffering; 31 decoder endpoints)
    ECO: 268 cells resized, 353 added, 17 removed
    ECO: DRC violations 0 before, 0 after; antenna violations 0 before, 1 after
    ECO after: slow setup WNS -1.098 ns, slow hold WNS -0.156 ns, fast hold WNS -0.099 ns
    ECO: 178 pins over their slew limit after (398 before), 88 over their capacitance limit
    [ERROR FLW-0979] ECO: routing added 1 antenna violations, setup WNS went from -0.512 to
    -1.098 ns, hold WNS went from 0.012 to -0.156 ns

So no sign-off ran on run 017 (a sign-off started by the same script on the
missing database failed at once and is not counted), and the margins, the
correlation and the views were not run.

What the run showed
-------------------

* The worst setup path before the ECO, ``u_decoder/cancel_stream[1]`` to
  ``best_metric[1]`` (-0.512 ns on the kit's extraction, read again from
  the routed database in a session of its own), has 12.08 ns of data path
  and launches 0.81 ns after its capture: the launch passes
  ``clkbuf_3_6_0_clk`` (0.58 ns, 0.45 ns slew) and ``clkbuf_4_12_0_clk``
  (0.54 ns), the capture ``clkbuf_3_4_0_clk`` (0.38 ns) and
  ``clkbuf_4_8_0_clk`` (0.35 ns). The tree stage's move of the last-level
  buffers had put their wire on the level-3 nets; the tree report read
  0.963 ns of clk skew at ss (run 015: 0.657 ns). Cut without the move, run
  015's tree read 0.73 ns and the same worst clock slew (0.46 ns), so the
  move was taken out.
* The ECO's clock buffers (one clkbuf_16 for the far loads of each clock
  net over 0.45 ns) put part of ``clknet_3_6_0_clk`` a stage later, which is
  the launch side of those decoder paths: setup went to -1.098 ns after
  routing, and hold failed. The ECO now only counts the clock nets over the
  limit. Read from run 017's routed database before the ECO (kit's
  extraction at ss), 3 clock nets are over 0.5 ns; they stay as electrical
  misses until the tree itself is changed.
* The constant nets, ``test_mode`` and most slow signal nets are gone
  before routing: 398 pins over the slew limit before the ECO, against
  1,635 on run 015's route.

Open after this run: no routed database has passed the ECO with the
upstream fixes; slack (the decoder paths, about -0.5 ns on the kit's
extraction before repair) and electrical (398 pins before the ECO's repair,
178 after it on that run) stay open, with the global-route overflow and the
utilization.

After the record: the tree stage at commit 067b224 (buffer move taken out),
rerun on run 017's placement, read clk mean 4.308 ns and 0.885 ns of skew at
ss before the cut (run 015's tree on its own placement: 4.297 and 0.657 ns),
setup +0.167 ns and hold +0.050 ns with 191 hold buffers; the global route
that followed cut 17 nets with 33 buffers and overflowed 131 gcells. Its
repair had not ended when the session's runs stopped.

Runs 021 and 022: H-tree buffers moved to their loads' side of the macro rows
=============================================================================

Runs 021 and 022 are trials at the global-route stage, judged there. Each
copies run 019's build folder (run 018's synthesis, floorplan and
placement, commit eb90f9b) and runs the tree stage and the global-route
stage again with the clock tree edits of commit 2c958c3 in
``flow/clock_edit.tcl`` and ``flow/clock_split.tcl``: run 021 with the
first of them alone, run 022 with both, as committed. The tree stage's
result is the same as run 019's (its scripts call neither edit; it reran
because its inputs include ``flow/clock_edit.tcl``). Thread counts are the
Makefile's (12 from the tree on). Run 021's detailed routing was started
and stopped by hand after iteration 1, once run 022 had replaced its tree;
run 022's detailed routing was started and stopped by hand in iteration 0
to free the cores for run 020's ECO. Neither reached a routed database.
Logs and databases are in the build folders and are not committed.

The cause
---------

Run 019's record (``runs/019_clock_balance.rst``) found the clock nets of
the last H-tree level that cross the middle macro row (ring bank 0 and the
spectrum banks, y 805 to 1222 um) 2.6 mm long with 0.95 ns of slew. Read
level by level on run 019's tree (the global-route stage's input, before
the split), the H-tree stands on the wrong side of that row in two places:

- West: ``clkbuf_1_0_0_clk`` stands south of the row; ``clkbuf_2_0_0_clk``,
  ``clkbuf_3_0_0_clk``, ``clkbuf_3_1_0_clk`` and the four level-4 buffers
  below them (``clkbuf_4_0_0_clk`` to ``clkbuf_4_3_0_clk``) stand north of
  it, at y = 1229 to 1308 um, while 43 of their 45 loads lie south of it.
  The tree crosses the row up at level 1 and down again at level 4, four
  times.
- East: ``clkbuf_4_12_0_clk`` and ``clkbuf_4_13_0_clk`` stand south of the
  row under spectrum bank 1, with 24 of their 25 loads north of it.

The tree builder's H-tree points fall on the macro rows, and legalization
takes each buffer to whichever side is nearer.

The edits
---------

Both run at the start of the global-route stage, ahead of the split of the
last level and the clock branch balance, which then measures and evens out
the branch delays that they change.

1. ``move_tree_buffers_across_macros``: level by level from the last, a
   buffer that reaches more than two thirds of its loads only across a
   macro (the straight line to the load passes over a macro or within
   10 um of one) moves straight across the first macro on the line to those
   loads' median, 10 um off its far edge, if the line from there passes over
   none. On run 019's tree it moved ten buffers: the seven of the west
   subtree south, and ``clkbuf_4_12_0_clk``, ``clkbuf_4_13_0_clk`` and
   ``clkbuf_3_6_0_clk`` north. The one crossing that the west half needs
   is then on ``clknet_1_0_0_clk``. A first form moved a buffer towards the
   median of all its loads; with two loads, one each side, that median is
   one of them, and it moved ``clkbuf_2_3_0_clk`` and both level-1 buffers
   too, so the two-thirds rule replaced it before any run.
2. ``move_far_loads``: a load of the last level that its buffer still
   reaches only across a macro goes to the nearest buffer of that level that
   reaches it without crossing one. Run 021 (edit 1 alone) left
   ``clknet_4_13_0_clk`` with one load south of the row and the rest north
   (0.58 ns of slew on the global-route estimate), ``clknet_4_1_0_clk``
   with one north (0.54 ns), and ``clknet_split_34`` with one load on the
   south edge and one north of the row (0.66 ns). Run 022 moved eight such
   loads.
3. ``split_clock_net`` keeps the loads that the driver reaches only across a
   macro out of the halves, in a group of their own for each side of the
   driver.

Figures
-------

Global-route stage, slow corner, on the stage's estimate (run 019 from its
record). Clock pin slews were read in a session of their own on each
stage's final database with its corrected global-route SPEF
(``5_1_grt_corrected_slow.spef``), pins of clock nets only.

.. list-table::
   :header-rows: 1

   * - 
     - Run 019
     - Run 021
     - Run 022
   * - H-tree buffers moved, loads moved
     - none
     - 10, 0
     - 10, 8
   * - Balance target (90th percentile of clk register arrivals)
     - 5.578 ns
     - 5.243 ns
     - 5.154 ns
   * - Branch means after the balance
     - 5.079 to 5.917 ns (32 branches)
     - 5.075 to 5.603 ns (35)
     - 5.078 to 5.472 ns (32)
   * - clk mean after the balance
     - 5.609 ns
     - 5.255 ns
     - 5.215 ns
   * - Delay stages added by the balance (clk and aclk root)
     - 53 and 7
     - 19 and 5
     - 8 and 4
   * - Clock pins over 0.5 ns (over 0.4 ns)
     - 30 (110); worst 0.848 ns, ``clkbuf_split_26``
     - 10 (70); worst 0.660 ns, ``clknet_split_34``
     - 3 (82); worst 0.511 ns, ``clknet_1_0_0_clk``
   * - Overflow after the stage's route
     - 166 gcells
     - 142
     - 162
   * - Stage end: setup WNS, TNS; hold WNS
     - +0.059 ns, 0; +0.013 ns
     - -0.023 ns, -0.131 ns; +0.051 ns
     - -0.009 ns, -0.009 ns; +0.026 ns

In run 019, sign-off read the routed clock pins within 0.02 ns of these
global-route figures (``clkbuf_split_26`` 0.826 against 0.848 ns,
``clkbuf_split_3``'s net 0.535 against 0.514 ns), and its electrical list
held 29 clock pins.

Open
----

- Three clock pins stay over 0.5 ns on run 022's estimate: the two loads of
  ``clknet_1_0_0_clk`` (0.511 and 0.504 ns), the net that now carries the
  west half's one crossing of the middle row, and the next ones,
  ``clknet_split_14`` and ``clknet_split_12`` (11 loads each, 0.477 and
  0.472 ns), are within 0.03 ns of the limit.
- Neither tree was routed, so their routed slews, skew and hold are not
  known.

Run 016: design-rule repair in the ECO stage, on run 015's route
==================================================================

Run 016 reruns the ECO stage and everything after it on run 015's detailed
route, with the ECO code of the commit that adds this record. Synthesis through detailed routing are run 015's
(``make all signoff`` on an empty build folder at commit f0d1ee6): no input of
those stages changed, so ``make`` kept their results by their content stamps,
which were recomputed and found equal. Thread counts as pinned (12 for the
ECO). The ECO stage was run five times on the same routed database; the
first four stopped, and each stop decided a change to ``flow/eco.tcl`` or
``flow/eco_netlist.tcl``. This is not a clean run from an empty build folder.

Why the ECO changed
-------------------

Run 015 left two sign-off checks open: electrical (3,186 pins over the 0.5 ns
slew limit at ss, 63 scratch-bank ``dout1`` pins over 27.56 fF) and slack
(func setup -0.221 ns at ss where the flow's own extraction read +0.122 ns).
Reading run 015's final database against sign-off's own SPEF at ss
reproduced sign-off's count exactly (3,186 pins) and split them by cause:

* Constant nets. In each radix-4 unit a tie cell drives 124 inputs and an
  inverter of it 132, with smaller nets behind NAND and NOR gates whose
  inputs are all constant: 265 nets with more than one load that the timing
  graph holds constant (tie cells only; ``test_mode``'s case analysis taken
  off). Synthesis keeps the radix-4 units as modules of their own, so the
  mode inputs that their parents tie reach them as ports and are never
  folded; the floorplan's tie repair did not split the tie nets inside the
  units; and repair skips nets that never switch. These gave the pins at
  up to 8.6 ns.
* The level-4 ``clk`` tree nets. Each clkbuf_16 of level 4 drives 12 to 25
  loads; routed, ``clknet_4_12_0_clk`` runs 833 um on met1 and 889 um on
  met2 from a driver at (2026, 794) um to loads 500 to 700 um north of it,
  and its loads saw 1.7 ns of slew in sign-off. Fifteen of the sixteen
  level-4 nets and the clock input buffer's net were over 0.5 ns.
* About 1,000 routed signal nets over the limit by little (2,560 of the
  3,297 pin reports between 0.5 and 1.0 ns), long wires and high-fanout
  repair buffers, which no stage repaired after routing.
* The scratch banks' ``dout1`` nets, routed through the south channel.

The slack gap had a separate cause. The ECO extracted both corners with the
platform's pattern rules and no via resistance (the technology LEF gives the
cuts none); sign-off extracts the slow corner with the kit's maximum rules,
the fast corner with the minimum rules, and sets the cut resistances. With
the kit's rules and the fitted via resistances, the ECO read run 015's
routed database (before any repair) at -1.117 ns where the old extraction
had read -0.531 ns. Its worst path, ``u_decoder/cancel_stream[1]`` to
``best_metric[7]``, launches on a clock 1.3 ns later than it captures: the
launch passes ``clknet_4_12_0_clk``, whose long met1 and met2 wire adds
0.73 ns and a 1.5 ns slew into the leaf buffer.

The ECO stage now, in order (``flow/eco.tcl``, ``flow/eco_netlist.tcl``):

1. gives every load of a constant net its own tie cell beside it, moves the
   net's antenna diodes to the nearest new tie net, and removes the gates
   and ties left without a load;
2. extracts each corner with the kit's rules for it;
3. buffers each clock net whose worst load slew at ss is over 0.45 ns with
   a clkbuf_16 that takes over the loads lying over 100 um from the driver;
4. puts a buf_8 just off each SRAM output whose net reaches a load over
   100 um away or has more than 4 loads (the SRAM views' fanout limit, which
   counts antenna diodes);
5. runs ``repair_design`` with 10% slew and capacitance margins, then the
   setup and hold repair as before;
6. legalizes the changed cells with every other cell fixed, routes, clears
   markers that the rounds leave by unrouting the nets at and around them,
   repairs antennas, and extracts again.

The five ECO runs
-----------------

.. list-table::
   :header-rows: 1

   * - ECO run
     - Stopped at
     - Cause and change
   * - a
     - ``insert_buffer -location`` on the first long clock net, floating-point
       exception in the legalizer's macro test
     - The detailed placer is not set up in that session; the buffers are
       made with odb instead.
   * - b
     - ``repair_design``, ODB-1200 on ``ANTENNA_588/DIODE``
     - A scratch bank's ``dout1[18]`` has 2 loads and 4 antenna diodes, over
       the SRAM views' fanout limit of 4, and the fanout repair stops on a
       diode. Each SRAM output that drives far or many loads gets a buffer
       off the macro.
   * - c
     - detailed placement, DPL-0036 on one SRAM output buffer placed at its
       pin
     - The buffer goes to the first point off the macros on the way to the
       loads, and the legalizer may move a cell as far as in the global
       route stage (700 by 450 um).
   * - d
     - routing ended with 2 markers after 29 rounds (21,970 after round 0,
       then 7,572, 6,848, 2,135, 1,030 and 5 from round 27); antenna check
       107 nets; ``repair_antennas`` stopped with a segmentation fault in its
       diode placement
     - The 39 antenna diodes of the split constant nets had been removed;
       they now move to the new tie nets. Markers left by the rounds: their
       nets and the nets of cells within 2 um are unrouted and routed again,
       at most twice.
   * - e
     - still in the router's rounds when the session's runs ended, at
       round 27 of 29 with 172 markers (21,976 after round 0, then 7,401,
       6,626, 1,742, 838, 721, 668, 593, 552, 548 for four rounds, 430, 285
       for three, 550, 362, 293, 234, 188 for three, 186, 306, 201, 172)
     - not finished; it converged worse than d, whose netlist differed only
       by the 39 diodes, which e keeps on the new tie nets (each tie net
       then runs from its tie to a diode that stood on the old long net).
       The cleanup of leftover markers did not get to run.

Run d's repair figures, which run e repeats up to the route (the netlist
edits do not depend on the diodes)::

    ECO before: slow setup WNS -1.117 ns TNS -34.796 ns
    ECO before: fast hold WNS -0.020 ns TNS -0.028 ns
    ECO: 1635 pins over their slew limit before            (constant nets already split)
    ECO: 265 constant nets split, 1480 tie cells added
    ECO: 16 clock buffers added
    ECO: 67 macro outputs buffered at the pin
    repair_design: 1085 slew and 65 capacitance violations, 820 resized, 462 buffers in 527 nets
    ECO: setup WNS -0.181 ns after sizing
    hold: 85 endpoints, 11 hold buffers
    ECO: 935 cells resized, 2111 added, 437 removed

Results and what is open
------------------------

No ECO attempt reached a routed database, so run 016 has no routed timing,
no design-rule figures after routing, no sign-off, margins or correlation.
Every figure of the README stays run 015's. Before the route, attempt d's
repair had taken setup from -1.117 to -0.181 ns after sizing on the kit's
extraction (estimates for the new nets, EST-0027), with 762 pins still over
the slew limit on those estimates, most of them on the new wire buffers'
nets whose parasitics are estimated.

What this run decided, for the next one:

* The ECO changes about 3,000 cells (1,480 tie cells, 478 buffers, 935
  resized) and costs the router over an hour of rounds, with markers left.
  The constants belong earlier: folded in synthesis, or split right after
  the floorplan's tie repair, they would reach placement and routing as
  ordinary cells.
* The level-4 clock nets belong on met3 and met4 at global routing, so that
  the tree's routed wires match the tree stage's estimates.
* Diodes on split constant nets: neither removing them (antenna repair's
  segmentation fault) nor moving them to the new tie nets (longer tie nets,
  worse convergence) served; with the constants split before routing, the
  antenna repair places its own.
* The finishing stage's report and the RC fit still extract with the
  platform's pattern rules without via resistance, 0.59 ns more optimistic
  than the kit's rules at run 015's worst endpoint.

Run 020: the ECO in two rounds, on run 019's route
===================================================

Run 020 is not a run from an empty build folder. It copies run 019's build
folder (``5_2_drt.odb``, the route before the ECO, at commit 163d751) and
runs the ECO stage again with the two-round ECO of ``flow/eco.tcl`` and
``flow/eco.mk``, changed between attempts as described below. Thread
counts are the Makefile's (12); for part of the time other runs shared the
machine, and some processes were pinned to a subset of the cores (which
changes times, not results). Logs and databases are in the build folder and
are not committed.

Why the ECO lost setup
----------------------

Run 019's ECO read -0.137 ns on the kit's extraction before its edits and
-0.581 ns after its design-rule repair and sizing (runs 017 and 018 lost
setup the same way). The ECO was run again up to ``repair_design`` in a
session of its own, with a report after each step: after the macro output
buffers the worst setup was still -0.137 ns; after ``repair_design`` it
read -6.840 ns. The worst path runs through a repeater that the repair put
on a decoder net, ``wire69740`` (a ``clkbuf_1``), which drove 0.162 pF with
2.96 ns of slew. The repair splits an extracted net: the old net keeps its
name and its whole extracted RC network, now behind the last new buffer,
while the new nets have none. Timing after the repair read that network on
a ``clkbuf_1``, and sizing then chased it.

Attempts
--------

1. First design round (the repair on the extracted route, as before, but
   routed and extracted before any timing repair). 69 macro buffers, 88
   cells resized, 290 added; detailed routing to 0 violations in 26
   minutes; antenna violations 59, then 4, 3 and 2 after three rounds of
   diodes and routing (25 minutes each; ``repair_antennas`` refuses a net
   that already has diodes). Extracted after: setup **-7.629 ns** (the
   decoder's ``best_metric`` registers), hold +0.006 ns, 270 pins over the
   slew limit (307 before), 106 over their capacitance limit (62 before).
   The round's verdict failed it. The repeaters had been sized for wires of
   no length, and after routing they drove the whole wire: the phantom of
   the single-session ECO became real. The last antenna net was a
   ``clkbuf_1`` repeater's input (met1 side-area ratio 892 against 400).
2. Second design round: the repair on the global route's estimate (as the
   global-route stage does), with margins of 30% on slew and 25% on
   capacitance. It resized 6,607 cells and added 1,043; detailed routing
   started over at 47,019 violations and had 13,851 after three
   iterations. Stopped by hand: too many changes for an ECO.
3. Third design round: margins of 15% and 10%. On run 019's final global
   route the uncorrected estimate had read 1.97 ns on the net that sign-off
   read at 2.10 ns, and 0.45 and 0.49 ns on the two nets it read lowest
   against sign-off's 0.56 and 0.57 ns. 69 macro buffers, 150 cells resized,
   156 buffers added in 142 nets; 43 pins over the slew limit on the
   estimate after the repair (29 of them clock pins, which the ECO leaves
   alone, the others two SRAM ``csb1`` nets and two FFT nets that the repair
   did not change). Detailed routing to 0 violations in 19 minutes; 63
   antenna nets. The antenna round swapped 30 gates on violating pins for
   larger ones (``buf_8``, ``inv_4``) and ``repair_antennas`` added 137
   diodes; its detailed routing stopped with DRT-0206, a pin left
   unconnected: the swapped cells had moved, and their nets kept wires that
   no longer reached them.
4. Fourth design round: as the third, with the nets of the swapped cells
   unrouted before the router runs. The main routing reached 0 violations
   again (20 minutes, 63 antenna nets); the antenna round swapped the same
   30 gates, unrouted their 60 nets, and its routing stopped with DRT-0206
   in iteration 3 (685, 206 and 175 violations after iterations 0 to 2),
   on the same pin as in the third round (``u_spectrum/_522_/B1``) and on
   scratch-bank ``dout1`` pins. The gate swap, and the incremental global
   route around it, were taken out again; the antenna loop is the plain one
   of runs 015 and 020's first design round (diodes, then the router, at
   most three times).
5. Fifth design round, the committed form (commit ad966ad): 154 cells
   resized (four of them the leftover drivers) and 243 added; routed to 0
   violations in 16 minutes; 64 antenna nets. The antenna round's
   ``repair_antennas`` added 187 diodes, and the router then stopped with
   DRT-0352 (input route guides congested): the ECO calls
   ``repair_antennas`` without ``-allow_congestion``, which the global-route
   stage passes. Not fixed.

The changes
-----------

- ``flow/eco.tcl`` runs in one of two rounds (``AISRX_ECO_ROUND``), each
  its own make step with its own database: ``design`` on ``5_2_drt.odb``
  (constant nets, macro output buffers, ``repair_design`` on the global
  route's estimate without the stage's per-net correction, buffers of size
  6 and up) writes ``5_2_eco_design.odb``; ``timing`` on that (setup
  repair by sizing with a margin of 0.05 ns, buffering only where sizing
  leaves a miss, then hold repair) writes ``5_2_route.odb``. Each round
  legalizes, routes, repairs antennas and extracts both corners with the
  kit's rules.
- The design round must leave fewer pins over their slew and capacitance
  limits than it found, and neither round may add routing or antenna
  violations; the timing round must leave setup and hold no worse than it
  found them, nor than the ECO's start.
- The antenna loop after each round's routing is the plain one (diodes,
  then the router, at most three times); the design repair's buffers are of
  size 6 and up, since the one pin that the first design round could not
  repair was a ``clkbuf_1`` repeater's input (gate area 0.1965 um2, met1
  side-area ratio 892 against 400).
- After ``repair_design``, the drivers of data nets still over the slew
  limit on the estimate are taken to size 4 (or 8 from 4); clock cells are
  left alone. This was added after the fourth design round had started and
  was tried in a session of its own on run 019's route, up to that step
  only: it swapped the two ``csb1`` inverters (``inv_1`` to ``inv_4``) and
  the two FFT gates (``a211oi_1``, ``o211ai_1`` to size 4), and the pins
  over the limit on the estimate went from 43 to 35: the 34 clock pins and
  one scratch-bank ``dout1`` pin against the SRAM view's own limit.

Not done
--------

- No design round of the committed form has finished: the fifth stopped in
  its antenna round with DRT-0352 after ``repair_antennas`` (187 diodes) left
  congested guides. The timing round has not run on any
  route, and no sign-off was run on run 020.
- Each detailed routing call in the ECO costs 19 to 26 minutes, 9 of them
  in pin access, however few nets changed; with one or two antenna rounds
  in each, the two rounds add about 1.5 to 2 hours to a run.

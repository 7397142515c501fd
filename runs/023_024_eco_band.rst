Runs 020f, 023 and 024: the two-round ECO on two routes, and buffer bands under the scratch banks
==================================================================================================

Three runs, none a clean run and none taken to a whole sign-off (run 023 to
sign-off's timing group only). Thread counts
are the Makefile's (8 to placement, 12 from the tree on); each run was pinned
by ``taskset`` to a share of the 15 cores (run 020f and run 024 to 6, run 023
to 9), which changes run times, not results. Logs and databases are in the
build folders and are not committed.

- Run 020f: the ECO's design round once more on run 019's route (the sixth
  design round of run 020), at commit 3a16698.
- Run 023: run 022's global route (commit 2c958c3, the tree moved across the
  middle macro row) taken through the stage's detailed routing and the ECO's
  design round at commit a92f06f, then its timing round by hand.
- Run 024: a build from an empty folder with the buffer bands (the floorplan
  files of commit 1ba2083; ``flow/clock_edit.tcl`` as before commit 161a894),
  judged at the global-route stage.

Run 020f: the design round with antenna repair that the router accepts
--------------------------------------------------------------------------

Run 020's fifth design round stopped with DRT-0352 (congested guides) after
``repair_antennas`` had placed 187 diodes. The repair reroutes the nets that
it gives diodes with a global route of its own, which marks their guides
congested when it runs without ``-allow_congestion`` on a grid with overflow;
the router then refuses every guide it reads. Commit 3a16698 passes the flag,
as the global-route stage's own repair does.

On run 019's route the round then ran to its end:

- 18 constant nets split, 69 macro outputs buffered; ``repair_design`` on the
  global route's estimate left 43 pins over the slew limit there, and 4
  drivers were upsized (35 left); 154 cells resized, 243 added, 18 removed.
- Detailed routing: 0 violations (2,480 s on 6 cores). Antenna rounds: 64
  nets, 187 diodes, 0 violations, 2 nets; 6 diodes, 1 net; 1 diode, 0 nets
  (2,124, 1,466 and 1,361 s).
- After the round, on the kit's extraction: setup -2.006 ns (TNS -31.3 ns)
  against -0.137 ns before, hold +0.009 ns at ff; pins over the slew limit
  307 to 164 (36 nets), over the capacitance limit 62 to 64. The verdict
  failed the round on the capacitance count.

Causes read from the failed database:

- The repair had the buffers up to size 4 out of reach and took the hold
  buffers instead, which have the buffer's function: 31 ``dlygate4sd1_1``
  and one ``dlygate4sd2_1`` added, three ``buf_1`` resized to
  ``dlygate4sd1_1``. The worst path (lane 1's radix-4 unit, ``c_sum[1]`` to
  ``sum_low[23]``) runs through two of them at 0.78 and 1.20 ns each. Commit
  a92f06f keeps the three delay cells out of the repair too.
- The 64 pins over the capacitance limit are the scratch banks' ``dout1``
  pins, at 40 to 60 fF against 27.56 fF. The banks' read port 1 faces the
  south channel, which has no rows: the macro buffers that the round adds
  "beside the pin" were legalized 180 to 200 um away, west of bank 0 or in
  the gap between the banks (``eco_macrobuf_1`` at x 751 um for a pin at
  x 930 um). No buffer placed after the floorplan can sit near those pins.
- Among the 36 nets still over the slew limit, several short nets in the gap
  between the scratch banks (a flop driving its neighbours 40 um away at
  2.97 ns, a ``buf_8`` at 1.70 ns on a 20 um net) read as long detours
  through the gap, where the banks' read data and the lanes' cells crowd.

Run 023: the moved tree routed, and the ECO's design round on it
-----------------------------------------------------------------

Detailed routing of run 022's global route (the stage's own, 29 rounds):
0 violations after the main route (6,534 s on 9 cores), three antenna
rounds (167, 5 and 3 diodes), 0 antenna nets; 9,705 s in all.

Before the ECO, on the kit's extraction (``5_2_eco_design_before.rpt``):

| Figure | Run 019 (old tree) | Run 023 (moved tree) |
|---|---|---|
| Setup WNS at ss, func | -0.137 ns | -0.469 ns (TNS -8.993 ns) |
| Hold WNS at ff | +0.014 ns | -0.019 ns |
| Pins over the slew limit | 307 | 345 |
| Clock nets with a pin over 0.5 ns | 5 | 0 |
| Pins over the capacitance limit | 62 | 64 |

The tree move did what it was for: no clock pin is over the slew limit on the
routed tree (``5_2_eco_design_clock_slew.rpt`` is empty). Data slew and
setup are worse than run 019's.

The design round (commit a92f06f): 19 constant nets split, 69 macro outputs
buffered, 15 pins over the slew limit on the estimate after the repair and 5
after 5 drivers were upsized; 146 cells resized, 248 added (94 ``buf_6``, 72
``buf_8``, 61 ``buf_12``, 2 ``clkbuf_16``, 19 tie cells), no delay cell.
Detailed routing 0 violations (1,229 s); antenna rounds 56 nets (79 diodes),
2 (2), 1 (1), and 1 net left: ``net69230``, the input of ``wire69231``, a
``buf_2`` repeater of the global-route stage in lane 1's scratch wrapper,
whose rerouted net runs on met1 at a side-area ratio of 2,324 against 400.

After the round: setup -1.871 ns (TNS -48.2 ns), hold -0.017 ns at ff; pins
over the slew limit 345 to 83, over the capacitance limit 64 to 66. The
verdict failed the round (one antenna net added, two capacitance pins more).
The worst path is the same radix-4 path of lane 1 as in run 020f, now
without delay cells: small gates drive routed wires of 47 to 71 fF at 1.0 to
1.5 ns (``_19957_`` ``xor2_2``, ``_19969_`` ``nand3_1``, ``_20023_``
``a21boi_1``), between cells that the repair had placed apart. Sizing, the
timing round's first move, answers such a path.

The timing round, run by hand on the design round's failed database (copied to
``5_2_eco_design.odb``; the ECO's make step would not have run it):

- Sizing alone took setup from -1.871 to -0.872 ns on the extraction; the
  buffering pass that follows a miss (19 buffers, 23 more resized) left
  -0.796 ns, the worst now the decoder's ``best_metric[14]``; hold repair
  added 5 buffers. 179 cells resized and 24 added in all.
- Detailed routing 0 violations (1,525 s); one antenna round (2 nets, 2
  diodes, 1,164 s) left 0 antenna nets, so the net that the design round
  could not repair is gone.
- After the round: setup -0.896 ns (TNS -20.4 ns) at ss, hold +0.051 ns at
  ff and +0.374 ns at ss; pins over the slew limit 83 to 76, over the
  capacitance limit 66 to 64. The verdict failed the round: setup is worse
  than the ECO's start (-0.469 ns).

Sign-off's timing group (``signoff run signoff/aisrx.toml --only timing``, its
own ``--out``) on run 023 taken to GDS after that failed timing round (the
failed database copied to ``5_2_route.odb`` by hand, then the filler and
finishing steps): ``SIGNOFF PARTIAL``, 6 passed, open slack and electrical.

- slack: func setup -0.89554 ns at ss on 26 of 26,640 endpoints (TNS
  -20.41 ns), the worst the decoder's ``cancel_stream[1]`` to
  ``best_metric[14]``; hold +0.051 ns; the ECO's extraction read the same
  -0.896 ns.
- electrical: 76 pins over the slew limit at ss (worst
  ``g_lane[0].u_lane/u_scratch/_351_/B`` and its diode, 0.986 ns), 20 at tt,
  none at ff; 64 ``dout1`` pins over 27.56 fF at ss (worst lane 1's
  ``dout1[11]``, 96.39 fF), 63 at ff.
- clocks: 16 of 16 items pass on the moved tree; corners, parasitics, sdc,
  constrained and exceptions pass.

So on this route the two rounds together trade 269 slew pins for 0.43 ns of
setup. The design round's repeaters split the long nets of lane 1's radix-4
unit between cells that repair had placed apart, and sizing gets back only
part of it.

Run 024: buffer bands under the scratch banks
---------------------------------------------

The cause of the 62 to 66 capacitance misses is the floorplan: nothing can be
placed near the scratch banks' south read pins. The floorplan
(``flow/floorplan.py``) now leaves a band of two rows just under the keep-out
of each bank whose read port faces south, out of the channel blockage, under
a soft blockage; after the taps (``flow/tapcell.tcl``) each output of that
side with loads gets a ``buf_8`` in the band, placed at the nearest free
sites to its pin, fixed and marked do-not-touch, which takes over all its
loads. Each pin then drives about 10 um of wire.

Run 024 builds this from an empty folder (synthesis as before):

- Floorplan: bands at y 51.68 to 57.12 um under both banks; 64 buffers
  placed (``FLW-0924``). ``make check-floorplan``: 0 failed (port sides: "S
  33 pins face south" for each bank).
- Placement: setup -0.022 ns with ideal clocks (worst ``u_decoder/state[1]``,
  not a band path), hold +0.056 ns.
- Tree: placement moved the H-tree as in run 022 (10 buffers across the
  middle row), but one last-level load, ``clkload7``, went to a buffer
  835.7 um away, and the clock balance aimed at 5.649 ns with 75 delay
  stages (run 022: 5.154 ns, 12). Commit 161a894 moves such a load only if
  the new buffer is no farther than its own (453.1 um here); run in a session
  of its own on run 024's tree it leaves ``clkload7`` and moves the other
  four. The global-route stage below ran before that commit.

The global-route stage (before commit 161a894), from the stage's report and a
session of its own on its database and corrected estimate:

| Figure | Run 022 (moved tree, no band) | Run 024 (band) |
|---|---|---|
| Balance target, delay stages | 5.154 ns, 12 | 5.649 ns, 75 |
| Setup WNS at the stage's end | -0.009 ns | -0.182 ns (TNS -2.480 ns) |
| Hold WNS at the stage's end | +0.026 ns | +0.019 ns |
| Overflow after the stage's route | 162 gcells | 211 gcells |
| Clock pins over 0.5 ns on the estimate | 3 (worst 0.511 ns) | 11 (worst 0.558 ns, again ``clknet_1_0_0_clk``) |
| Pins over the capacitance limit on the estimate | not read | 1 (ring bank 0 ``dout0[4]``, at its limit) |
| Scratch-bank ``dout1`` pin to its first load | 180 to 200 um after the ECO | 10 to 15 um |

The estimate did not show the ``dout1`` misses before either (run 019's
showed one such pin); they came from the routed detours, so the band is
judged here by its geometry, and its routed effect is not known yet. The
tree's larger target and the setup and overflow figures are not the band's
doing alone: the tree itself differs (see above), and run 023 showed that the
clock pins over 0.5 ns on this estimate are not over it once routed on
met3 and met4 (0 clock nets over the limit against 3 pins on run 022's
estimate).

Not done
--------

- No clean run and no whole sign-off. Neither ECO round passed its own
  verdict on either route.
- The band and the bounded load move have not been routed.
- The net that kept its antenna violation through three rounds (run 023) is
  a repeater input with a long met1 run; the ECO has no answer for it yet.

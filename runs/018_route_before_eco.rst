Run 018: make all signoff from an empty build folder, signed off before the ECO
===============================================================================

Run 018 is ``make all signoff RECORD=1`` on an empty build folder, in a
worktree of commit eb90f9b with nothing edited on the way, at the pinned
thread counts (8 threads to placement, 12 from the tree on), up to its ECO
stage. That stage was stopped by hand, and the route from before it was
taken to GDS and sign-off (below), so run 018 is not the clean run at one
commit that closure needs. It is the first run from an empty build of the
upstream electrical fixes (constant nets split at placement,
``repair_design`` with a 20% slew margin and without ``test_mode``'s case
analysis, the last H-tree level of ``clk`` cut before global routing) with
the tree stage's buffer move and the ECO's clock buffers taken out (commit
067b224). The only change after that commit drops the pending row of the
record check, since this run records its figures with ``--record``. Its log
and databases are in the build folder and are not committed.

Synthesis and floorplan
-----------------------

Synthesis gave 131,404 instances, +2.1% on the plan's 128,640
(``count_cells.py``, which also rewrote ``runs/instance_count.csv``). The
floorplan check passed every item, with utilization open as listed::

    OPEN utilization: 31.8% of 2.827 mm2 placeable (synthesized cells with scan flops); 39.9% once placed and repaired, target 46% +/- 0.5

Placement
---------

Placement split 247 constant nets (1,462 tie cells, 745 cells left without a
load removed) and read +0.196 ns, TNS 0, hold +0.056 ns with ideal clocks,
the same figures as run 017's placement of the same inputs. Sign-off's early
run passed placement (2 of 2), sdc (21 of 21), constrained (19 of 19) and
exceptions (3 of 3).

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Run 015
     - Run 018
   * - ``clk`` at ss: min, mean, max, skew
     - 3.924, 4.297, 4.581, 0.657 ns
     - 3.940, 4.308, 4.825, 0.885 ns
   * - ``clk`` at ff: mean, skew
     - 1.733 ns, 0.241 ns
     - 1.737 ns, 0.313 ns
   * - ``aclk`` at ss: mean, skew
     - 4.268 ns, 0.024 ns
     - 4.277 ns, 0.025 ns
   * - hold buffers
     - 188
     - 191
   * - setup, hold after the tree
     - +0.131 ns, +0.050 ns
     - +0.167 ns, +0.050 ns

The tree is that of run 017's rerun at commit 067b224 on the same placement.
Its skew is 0.23 ns larger than run 015's, on a placement that differs by the
split constants; the balance pass added 54 delay stages.

Global routing
--------------

The stage first cut the 17 last-level H-tree nets of ``clk`` in two (33
clock buffers with the clock input net's repeater). The route overflows by
131 gcells (met1 3, met2 66, met3 52, met4 10); 71 of the 88 congested boxes
of the report lie in the gcell row at y 1,221 um over the spectrum banks'
north edge, as in runs 015 and 017. Design repair on the corrected
parasitics resized 1,278 cells and added 881 buffers (1,543 slew and 98
capacitance violations found); setup repair on 65 endpoints stopped at
-0.010 ns (RSZ-0062), hold repair found 274 endpoints and inserted 33 buffers, and
antenna repair took four rounds (1,962, 386, 142 and 55 diodes) and left no
net over the ratio. The stage ended at::

    [INFO FLW-0962] grt: setup WNS -0.125 ns, TNS -1.742 ns, hold WNS -0.025 ns

Detailed routing
----------------

Detailed routing (12 threads) reached a clean route after 12 rounds: 66,344
violations after round 0, then 33,404, 31,542, 5,557, 629, 87, 16, 10, 6, 6,
6 and 0. Antenna repair after it took two rounds, each followed by the
router (195 diodes for 91 nets, then 13 for 3), and ended with no net over
the ratio and no routing violation. The whole stage took 1 h 30 min (run
015: 2 h 17 min; run 017: 1 h 27 min).

ECO
---

The ECO stage (``flow/eco.tcl``) read the routed block on the kit's
extraction::

    [INFO FLW-0973] ECO before: slow setup WNS -0.616 ns TNS -16.586 ns
    [INFO FLW-0973] ECO before: slow hold WNS 0.034 ns TNS 0.000 ns
    [INFO FLW-0973] ECO before: fast setup WNS 2.918 ns TNS 0.000 ns
    [INFO FLW-0973] ECO before: fast hold WNS -0.039 ns TNS -0.043 ns
    [INFO FLW-0986] ECO: 310 pins over their slew limit before
    [INFO FLW-0988] ECO: 5 clock nets over 0.5 ns of slew before repair, left as they are

The worst setup endpoints are again the decoder's ``best_metric``
registers (-0.62 to -0.57 ns), the worst hold endpoint the ``scan_out[2]``
port at the fast corner. The stage split 18 constant nets, buffered 68 SRAM
outputs at their pins and ran ``repair_design`` (135 slew and 68
capacitance violations found; 77 cells resized, 183 buffers on 170 nets),
which left 270 pins over the slew limit on the parasitics it had. Setup
repair then went the wrong way::

    [INFO FLW-0974] ECO: setup WNS -0.705 ns after sizing
    [INFO FLW-0975] ECO: 349 cells resized, 285 added, 18 removed

and the buffering pass ended at -0.766 ns on the same endpoint
(``best_metric[7]``); hold repair added 6 buffers. The incremental route
took the changed nets from 6,779 violations to 0 in 8 rounds; antenna
repair then found 62 nets over the ratio, added 92 diodes, and the router
took 1,704 violations to 0 in 11 rounds, after which 7 nets were still over
the ratio. The stage was stopped by hand at that point (07:46, 61 minutes
in), before its second diode round: its setup had already fallen below the
-0.616 ns it started from, which its own verdict rejects (FLW-0979, as in
run 017), and waiting for that verdict would have left no time for a
sign-off of the block in this session.

So setup fell by 0.09 ns over the design-rule step and the sizing that
followed it, before any reroute. The design-rule step's buffers (183 on slow
nets, 68 at SRAM outputs) are the likely cause; which of them, or which
resized cells, lie on the decoder's paths was not traced.
The ECO does not yet judge its design-rule repair apart from its timing
repair.

GDS from the route before the ECO
---------------------------------

After the stop, the router's database (``5_2_drt.odb``) was copied by hand to
the ECO's output (``5_2_route.odb``) in the same build, and ``make signoff
RECORD=1`` was started there: it ran the filler, finishing and GDS stages and
then the sign-off targets, with no stage before them redone (the stamps were
unchanged). The finishing stage's report, on the flow's extraction::

    [INFO FLW-0962] route: setup WNS -0.203 ns, TNS -3.114 ns, hold WNS -0.017 ns

The routed ``clk`` tree (finishing report, flow extraction, ss) reads 4.311
to 5.920 ns, mean 4.875 ns, skew 1.609 ns (tree stage: 0.885 ns; run 015
routed: 4.041 to 5.405 ns); ``aclk`` 4.326 ns mean, 0.024 ns skew. The
26 clock pins over the slew limit in sign-off are the inputs of the buffers
that cut the last H-tree level (``clkbuf_split_25`` and ``_26``, 0.97 ns):
the cut leaves the level-4 driver a long net to its two halves' buffers.

Flow results
------------

The scan flush and the four-state run passed on the final netlist (8
chains, 12,137 flops; 600 cycles after reset). With no ECO between them,
global-route and routed slack are on the same netlist, and the correlation
is close::

    500 endpoints: routed minus global-route slack from -0.393 to +0.439 ns, median -0.026 ns
    499 of 500 (99.8%) within 0.4 ns
    CORRELATION PASS

The stage margins fail, since the routed WNS has no ECO behind it::

    stage       WNS ns    margin   less margin    routed  verdict
    synth        3.258     3.150         0.108    -0.203  OPTIMISTIC
    place        0.196     0.350        -0.154    -0.203  OPTIMISTIC
    cts          0.167     0.200        -0.033    -0.203  OPTIMISTIC
    grt         -0.125     0.050        -0.175    -0.203  OPTIMISTIC
    MARGINS FAIL: synth, place, cts, grt predict a better WNS than routing gave

The hand-off views were built and checked on this database (run by hand in
the same build while sign-off ran, the targets that ``make signoff`` runs
after it)::

    check_views_lef: build/views/aisrx.lef agrees with build/views/aisrx.gds (277 signal pins, 2 supply pins, tolerance 0.005 um)
    check_views_liberty: slow: 148 values of 29 inputs, 18 outputs and 2 clocks agree, the worst by 1.09 ps, 21% of the tolerance (5.0 ps or 0.1%)
    check_views_liberty: fast: 148 values of 29 inputs, 18 outputs and 2 clocks agree, the worst by 1.00 ps, 20% of the tolerance (5.0 ps or 0.1%)

Sign-off
--------

``signoff run signoff/aisrx.toml --record`` on that GDS, started by ``make
signoff RECORD=1`` at 07:53. Check by check:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run 018 (run 015)
   * - design, size, structure, antenna, bench, coverage, crossings,
       placement, grid, parasitics, corners, power, macros, exceptions,
       constrained, sdc, mutants, routing, ir, gatesim, equiv, lvs
     - pass (as on run 015)
   * - slack
     - open: func setup -0.613 ns at ss on 50 of 26,640 endpoints (24 the
       decoder's ``best_metric``, worst from ``cancel_stream``; the others the
       decoder's state, partial sums and origin, the message output's slots,
       one lane 0 scratch read data bit); hold in both modes and the shift
       mode met (run 015, after its ECO: -0.221 ns on 34)
   * - electrical
     - open: 310 pins over the 0.5 ns slew limit at ss (115 antenna diodes,
       26 clock pins at the cut buffers' inputs, 11 SRAM inputs, 158 logic
       pins; worst the SRAM ``csb1`` and ``csb0`` pins at 1.17 ns), 52 at tt,
       2 at ff; 65 scratch-bank ``dout1`` pins over 27.56 fF at ss (up to
       81.3 fF) (run 015: 3,186 slew pins, 63 capacitance pins)
   * - clocks
     - fails: ``port_skew`` func ss ``clk`` 0.552 ns against 0.5 ns, 3 of 145
       port registers over (lane 0's scratch read data ``rdata1[3]`` at
       4.459 ns against a mean of 5.011 ns); clock pin slew at typical
       passes (run 015: pass). Not on the pending list at eb90f9b.
   * - rtl
     - fails: 2 of 12,164 registers' next states differ (``spec_addr[6]`` of
       each lane) and 4 of 527 macro inputs (the scratch banks' ``clk0`` and
       ``clk1``); sign-off finds every difference through 4 clock-gate clones
       (``u_cell_535``, ``536``, ``545``, ``546`` of the lanes' clock gates,
       which drive only those clock pins) that it cannot match to the RTL.
       Their ``GATE`` comes from the lane's ``clock_on`` through repair
       buffers. Run 015's netlist, with clones of the same names on the same
       pins, passed; the cause has not been traced (run 015: pass). Not on
       the pending list at eb90f9b.

   * - drc
     - pass, 3 of 3 items (4,566 s); density was not checked, the SRAMs are
       black boxes
   * - ir, power
     - pass, estimates: 0.34% (6.11 mV) on the worse rail; 156.75 mW at tt
       on the workload (run 015: 0.34%, 155.38 mW)
   * - record
     - not applicable: 14 figures written to ``runs/signoff.csv`` by
       ``--record``, which is committed with this record

The verdict line::

    SIGNOFF FAIL aisrx (not signed off): 24 passed; failed: rtl, clocks; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

rtl and clocks fail outright because neither was on the pending list at
commit eb90f9b; both are listed in the commit that records this run. The
sign-off took 84 minutes (07:53 to 09:17), most of it DRC. ``make signoff``'s
own scan flush, four-state, margins, correlation, clock report and views
targets ran after it with the results given above.

Open after this run: slack, electrical, clocks and rtl in sign-off; the
stage margins; the global-route overflow and the utilization. The first
cause to work on is the ``clk`` tree's skew (0.885 ns at the tree stage,
1.609 ns routed), which every 12 to 13 ns datapath of the block meets; the
second is an ECO whose design-rule repair does not cost setup.

A trial beside the run: the decoder's exclusion test registered
----------------------------------------------------------------

While run 018 routed, a worktree of the same commit with one RTL change was
taken through global routing on its own build (4 and then 3 cores, same
pinned thread counts); it is not committed. The change registers the
decoder's exclusion test (``excluded``: the stream select of the taken lags
and indices, two subtractions and the range compares) and compares each
candidate word one cycle later, so that the test and the 24-bit metric
compare no longer share a cycle; ``cancel_stream`` to ``best_metric`` was
the worst setup path of runs 015 and 017 (12.08 ns of data path on run
017's route). Sign-off's function checks passed on it (design 14 of 14,
bench 16 of 16, coverage 3 of 3, mutants 2 of 2; ``bench_hop_cycles``
164,707 against 164,706), and the decoder's unit bench passed.

.. list-table::
   :header-rows: 1

   * - Stage (setup WNS, ss)
     - Run 018
     - Trial
   * - placement, ideal clocks
     - +0.196 ns
     - -0.365 ns (one endpoint, ``u_fft/u_radix4/im_high[24]``; the next
       +0.04 ns)
   * - tree stage
     - +0.167 ns
     - +0.119 ns (the same FFT endpoint)
   * - global route, at the end of setup repair
     - -0.010 ns
     - +0.056 ns
   * - global route, stage end (after hold and antenna repair)
     - -0.125 ns
     - -0.777 ns (lane 1's radix-4 ``c_sum[1]`` to ``sum_low[20]``)

The decoder paths left the worst list, but the new placement (13 instances
fewer at synthesis) put other long datapaths first: lane 1's radix-4 path
has 12.8 ns of data path and launches 0.49 ns after its capture, through the
two halves of a cut level-4 net and their leaves (``clkbuf_5_16__f_clk``
and ``clkbuf_leaf_191_clk`` against ``clkbuf_5_17__f_clk`` and
``clkbuf_leaf_179_clk``). So the decoder change alone does not close
setup: the block has several datapaths of 12 to 13 ns at ss, and with 0.7
to 0.9 ns of ``clk`` skew at the tree stage whichever of them lands on a
late launch leaf fails. The change was therefore not committed.

In both builds setup fell between the end of the stage's setup repair and
its last report, over the hold repair (33 buffers in run 018, 4 in the
trial) and the antenna rounds with their incremental reroute: by 0.115 ns in
run 018 and by 0.83 ns in the trial. Nothing repairs setup after those
rounds until the ECO after detailed routing. Which of the two steps costs
what was not separated.

Runs 008 and 009: run 007 routed to GDS, and a new clock tree
=============================================================

Run 008 takes run 007's tree database (commit d934c44, the frozen RTL) through
global routing, detailed routing, fill and GDS with the flow of commits
9e83e51 and 9d6c8b4, and then through the whole sign-off. Run 009 builds the
clock trees again on run 007's placement with the tree step of commit 1fc8d88,
and routes globally from there. Run 008 ran at 10 threads in global routing
and 12 in detailed routing; run 009 at 3 threads.

Run 008: global routing (commit 9e83e51)
----------------------------------------

Run 007 spent 63 minutes in setup repair at global routing. Its log shows
where the time went: the worst slack reached -1.36 ns within about 200 moves,
and the next 3,100 moves traded one radix-4 path for another for 0.03 ns. The
stage now passes ``-max_iterations 600`` to ``repair_timing``
(``flow/global_route.tcl``). The repair log's own counter stopped at 1,005,
so the tool counts its iterations differently from the table it prints.

The first route is run 007's (745 gcells of overflow, 7.26 m of wire).
``repair_design`` again inserted 671 buffers for 1,145 slew and 46
capacitance violations. Setup repair and hold repair together took 25 minutes
(1,487 s) against 63, and stopped at a worse point::

    [INFO FLW-0962] grt: setup WNS -1.696 ns, TNS -161.836 ns, hold WNS 0.051 ns

against -1.33 ns in run 007. The whole stage took 56 minutes. The worst
endpoints are still a lane's radix-4 ``held`` registers (``stage_grt_paths.rpt``)::

    g_lane[0].u_lane/u_radix4/held[0][65]$_DFF_P_/D   19.06   20.76   -1.70 (VIOLATED)
    g_lane[0].u_lane/u_radix4/held[0][24]$_DFF_P_/D   18.93   20.61   -1.67 (VIOLATED)

The worst ``aclk`` endpoint is a scan data pin, ``u_regs/req_toggle/SCD``
(-1.32 ns). It is fed by the lockup latch of chain 7, which opens on ``clk``
low with the ``clk`` tree's 5.7 ns of insertion, while ``aclk``'s tree had
1.1 ns. The flow times scan data pins in the functional mode because it leaves
``scan_en`` free for hold repair. Run 009's tree removes the offset.

Run 008: detailed routing, fill and GDS (commit 9d6c8b4)
--------------------------------------------------------

Detailed routing was first started for twelve rounds. Round 0 took 19
minutes and left 66,672 violations, round 1 about 17 minutes, so the run was
stopped in round 1 and started again from the saved global route with six
rounds (``DETAILED_ROUTE_END_ITERATION`` = 5) at 12 threads. The violations
fell quickly once the router's repair rounds began:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations
     - 66,672
     - 33,877
     - 31,568
     - 6,070
     - 1,202
     - 524

Detailed routing took 72 minutes, filler 18 s, the finishing stage 10
minutes. The 524 left are 352 shorts, 171 metal spacing and one cut spacing
(``5_route_drc.rpt``), and 820 nets break the antenna rule after routing
(``drt_antennas.log``), since antenna repair is off. The finishing stage's
timing of the routed block (its own extraction, slow corner, flow SDC)::

    [INFO FLW-0962] route: setup WNS -1.150 ns, TNS -15.922 ns, hold WNS -0.013 ns

The worst ``clk`` endpoint is ``u_msgout/slot_data[3][12]`` at -0.57 ns, and
``ch_gain[8]`` misses its output budget by 0.53 ns. The -1.15 ns is the
lockup latch's scan data pin above. The block has 467,410 instances with
filler and taps (5.18 mm2 with the macros), 26,392 of them repair buffers.

The netlist simulations of the final netlist pass::

    scan_flush: PASS, 8 chains, 12026 flops
    four_state: PASS, 600 clk cycles after reset

The flow results on run 008
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/slack_correlation.py`` (500 worst setup endpoints after global
routing and repair, against the routed, extracted slack)::

    500 endpoints: routed minus global-route slack from -0.418 to +1.869 ns, median +1.248 ns
    50 of 500 (10.0%) within 0.4 ns
    CORRELATION FAIL: under 90% within 0.4 ns

Global routing is pessimistic by 1.25 ns at the median. Repair at global
routing therefore chased paths that routing does not miss, which is part of
why its 63 minutes in run 007 bought so little.

``scripts/check_margins.py`` (routed WNS -1.150 ns)::

    stage       WNS ns    margin   less margin    routed  verdict
    synth        3.259     3.300        -0.041    -1.150  OPTIMISTIC
    place        0.483     0.500        -0.017    -1.150  OPTIMISTIC
    cts          0.118     0.300        -0.182    -1.150  OPTIMISTIC
    grt         -1.696     0.100        -1.796    -1.150  ok
    MARGINS FAIL: synth, place, cts predict a better WNS than routing gave

The routed WNS is the scan data pin of the lockup latch, whose offset comes
from run 007's tree; without it the routed ``clk`` WNS is -0.57 ns. Margins
are not changed on this run, since run 009's tree changes the clock offsets
that set them.

``scripts/fit_rc.py`` on ``6_final.spef`` (152,080 nets, capacitance error rms
1.72 fF on a mean of 6.64 fF, resistance error rms 0.4 ohm on a mean of
75.0 ohm), against the set-up that the flow uses, in kohm/um, pF/um and kohm a
cut:

.. list-table::
   :header-rows: 1

   * - Layer
     - R fitted
     - R set-up
     - C fitted
     - C set-up
   * - met1
     - 1.213e-3
     - 1.665e-3
     - 1.881e-4
     - 2.003e-4
   * - met2
     - 1.225e-3
     - 1.665e-3
     - 1.489e-4
     - 1.747e-4
   * - met3
     - 1.656e-4
     - 2.322e-4
     - 2.416e-4
     - 2.168e-4
   * - met4
     - 1.688e-4
     - 2.322e-4
     - 1.735e-4
     - 1.750e-4
   * - mcon, via, via2, via3
     - 9.44e-3, 4.70e-3, 3.55e-3, 3.35e-3
     - 9.30e-3, 4.50e-3, 3.41e-3, 3.41e-3
     -
     -

The fit agrees with run 005's within 2% on resistance, and gives 27 to 29%
less wire resistance than the set-up. It is not applied to the flow yet.
Wire resistance is only part of a path's delay, so the fit is unlikely to
explain the whole 1.25 ns, and the next run should show what the fitted set-up
changes at global routing before the margins are set from it.

Run 008: sign-off
-----------------

``make signoff`` then ran ``signoff run signoff/aisrx.toml`` (both modes,
every corner, 84 minutes, most of it DRC) after writing the supply feed
points of the new floorplan into the configuration. The verdict::

    SIGNOFF FAIL aisrx (not signed off): 19 passed; failed: size, rtl, routing, antenna, drc, lvs, slack, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, bench, coverage, mutants, goals
     - pass (hop 164,706 cycles, lines 98.9%, branches 97.6%, mutants 90%)
   * - gatesim, equiv, structure, crossings
     - pass (24 of 24 runs; the two constant and 28 unread bits listed with
       their reasons)
   * - placement, macros, grid, corners, parasitics, sdc, constrained,
       exceptions
     - pass
   * - power, ir
     - pass, estimates: 149.4 mW at tt on the workload (SRAMs 83.8 mW, clock
       23.3 mW), 0.34% drop (6.2 mV) with the met5 feed points
   * - size
     - 123,370 cells against at most 108,000
   * - rtl
     - 2,685 registers unmatched, 737 undecided, 3 differing, ``s_axi_awready``
       unmatched, 183 macro inputs unmatched
   * - routing
     - 66 shorts, 523 rule violations
   * - antenna
     - 820 nets (worst ratio 1,684 against 400)
   * - drc
     - 354 (m2.2 248, m1.2 52, m3.2 27, m4.2 23, m1.7 3, via2.2 1), density
       not checked
   * - lvs
     - 13 shorts, 622 wires touching the lane 1 scratch bank's inner met1
   * - slack
     - func setup -1.374 ns at ss (lockup latch scan pin, 102 endpoints),
       ``ch_gain`` outputs -0.634 ns, shift outputs -2.668 ns (``aresetn`` to
       ``s_axi_rvalid``); hold met in every mode and corner (+0.049 ns)
   * - clocks
     - port registers 1.71 ns from the mean at ss (limit 0.5), clock slew
       605 ps at tt on ``scan_lockup_7/GATE_N`` (limit 150 ps)
   * - electrical
     - 2,724 slew misses at ss (worst 15.6 ns), 5 capacitance misses
   * - record
     - no ``runs/signoff.csv`` yet. A second run on the same GDS with
       ``--only`` (every check but mutants, gatesim, equiv, rtl, crossings,
       drc and lvs) and ``--record`` then wrote its 14 figures there, with
       the same results for the checks it repeated

The rtl check matched the final netlist to the frozen RTL that it was
synthesized from, so its failure is not two RTL versions, as run 005's record
supposed. Its points file shows that register matching failed for 2,685
registers (``best_key``, ``best_metric`` and more in the lanes), and the three
differing registers and ``s_axi_awready`` may rest on those as free inputs.
Gate-level simulation of the same netlist passes. The cause is not yet known.

The worst shift-mode miss is a path from ``aresetn`` through the reset
synchronizer's test bypass to ``s_axi_rvalid``; the worst slew misses sit
on nets next to the routing shorts. Neither was traced further in this pass.

Run 009: the clock trees again (commit 1fc8d88)
-----------------------------------------------

Run 007's tree had 6.27 ns of mean insertion and 2.44 ns of skew at the slow
corner. Trials on its placement, each a tree build and a clock report without
repair, found four causes:

* The ``clk`` pin sits at the core's south-east corner, about 2 mm from the
  tree's root. The port's driving cell (``buf_4``) drove 0.40 pF there, with
  1.69 ns of slew and about 1.2 ns of delay at the slow corner.
* The kit's clock buffer list stops at ``clkbuf_8``, so the root and every
  level were ``clkbuf_8``. The last H-tree nets drove up to 0.42 pF with
  1.09 ns of slew, which alone spread the FFT's tree by 2.2 ns.
* The tree builder balances the five gated trees against the free register
  tree coarsely. Domain means at the slow corner ran from 5.52 ns (decoder) to
  6.90 ns (FFT), and ``aclk`` arrived about 5 ns ahead of ``clk``, which cost
  1,304 hold buffers.
* The chain 7 lockup latch hung on an FFT trunk net 640 um from its driver
  (0.62 ns of slew), and the SRAM clock pins were hooked on the leaf with the
  nearest driver, up to 787 um away (0.45 ns of slew at the typical corner).

The tree step now builds with ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``
(root ``clkbuf_16``), puts a ``clkbuf_16`` beside the ``clk`` pin after the
tree (put in before, it made the tree builder balance around it, 0.8 ns
later), hooks the latch like the SRAM pins, picks the leaf by its nearest pin
and gives a pin more than 100 um from it a ``clkbuf_4`` of its own, and then
delays each domain's root by ``clkbuf_2`` stages (about 0.18 ns each) until
its mean meets the latest ``clk`` domain. ``aclk`` gets the same treatment,
since its edges leave the divider aligned with ``clk``'s.

.. list-table::
   :header-rows: 1

   * - Tree (slow corner unless noted)
     - Run 007
     - Run 009
   * - ``clk`` insertion, min / mean / max
     - 5.19 / 6.27 / 7.63 ns
     - 4.87 / 5.16 / 5.46 ns
   * - ``clk`` skew, slow / fast
     - 2.44 / 0.94 ns
     - 0.59 / 0.28 ns
   * - ``aclk`` mean
     - 1.21 ns
     - 5.11 ns
   * - SRAM clock pins from the mean
     - -0.18 to +1.23 ns
     - -0.18 to +0.74 ns
   * - Tree buffers, dummy loads
     - 1,941, 1,499
     - 1,279, 963 (and 39 delay stages, 10 hook buffers, 1 input buffer)
   * - Hold buffers
     - 1,304
     - 377
   * - Setup and hold after repair
     - +0.118, +0.050 ns
     - +0.339, +0.033 ns

The real stage took 6 minutes 51 seconds at 3 threads. Two faults showed only
there and are fixed in the commit: domain names with escaped brackets lost
their backslashes in ``lassign`` (now built with ``list``), and a hook buffer
placed on the SRAM pin lay inside the macro, out of the legalizer's reach
(``DPL-0036``, now placed 5 um outside the nearest macro edge in the core).

Not measured: the clock power and area of ``clkbuf_16`` against ``clkbuf_8``,
and the typical-corner clock slew, which a trial still read at 0.435 ns on
``u_ring/g_bank[3].u_sram/read_pending0`` (a flop on a net that also feeds two
hook buffers). The trials tried no other clustering or buffer distance.

Run 009: global routing on the new tree
---------------------------------------

Global routing of run 009 (commit 9e83e51's stage, 3 threads, 76 minutes of
which 27 were pin access) overflowed as run 008's, 747 gcells, since the
floorplan and placement are the same. Setup before repair read -2.19 ns with
309 violating endpoints (run 008: -2.16 ns, 420), and repair ended much
better, with 195 hold buffers against 290::

    [INFO FLW-0962] grt: setup WNS -0.671 ns, TNS -37.925 ns, hold WNS 0.051 ns

against -1.696 ns and -161.8 ns in run 008. The lockup latch's scan data pin
now has +3.97 ns. The worst endpoints are still the lane 0 radix-4 ``held``
registers (-0.67 ns). Run 009 was not routed in detail in this pass.


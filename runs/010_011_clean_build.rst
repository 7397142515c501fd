Runs 010 and 011: the whole build from an empty folder, and clock pin slew
==========================================================================

Run 010 is ``make signoff`` on an empty build folder: synthesis, floorplan,
placement, the clock trees, global and detailed routing, fill and GDS of the
frozen RTL, then the whole sign-off and the project's own checks. Run 011
builds the clock trees again on run 010's placement with a later tree step
and stops there. Both ran at a fixed thread count: 8 to placement, 12 from the
tree on (run 011: 4).

Run 010: commits and restarts
-----------------------------

Synthesis, floorplan and placement ran at commit f9aade6; their inputs have
not changed since. The tree stage ran first with commit 2dc6fc9 and was
stopped at the start of global routing, when the tree report showed that the
upsizing pass of that commit changed nothing (below). It ran again with
commit 183dc0a, and global routing, twelve rounds of detailed routing (commit
b588654), fill, the finishing stage and GDS followed without a stop.

When ``make signoff`` then reached its checks, its stamp for the tree stage
had moved, because commit 8c22b6d (run 011) changed ``flow/cts.tcl`` after run
010's tree was built, and make started the tree stage a third time. It was
stopped before it wrote a file, and the sign-off and the project's checks were
run by the commands of the ``signoff`` target on run 010's GDS (``signoff run
signoff/aisrx.toml --record``, the netlist simulations, ``check_margins.py``,
``slack_correlation.py``). The build's results are those of commit 183dc0a for
the tree and b588654 for routing; HEAD's tree step is run 011's.

Run 010: synthesis to tree
--------------------------

Synthesis gave 128,640 instances by ``count_cells.py`` and 128,631 by
sign-off's ``synth_cells``, the figure that run 007's record gives; which 9
cells the two counts treat differently was not traced. Placement reads +0.483 ns, TNS 0, hold +0.058 ns at the slow
corner, as in run 007.

The first tree pass (commit 2dc6fc9) measured every tree driver's worst load
pin at the slow corner: 94 of 1,307 passed 0.24 ns and all of them were
clkbuf_16 already, so nothing was upsized. A separate timing session on that
tree with the typical library and the flow's wire RC counted 83 of 12,257
clock pins over 150 ps. The over-limit pins had three causes: leaf nets that
the hook buffers of commit 1fc8d88 stretched (the lockup latch's leaf reached
936 um, since the buffer sat beside the latch and its input on the leaf), a
hook buffer put across its macro (430 um from a ring bank's pin on the core's
north edge), and single registers that the tree builder left on long trunk
nets.

Commit 183dc0a buffers far hooked pins at both ends (a clkbuf_8 at the leaf,
a clkbuf_4 at the pin) and gives each clock pin over 0.24 ns its own
clkbuf_4. The stage log::

    [INFO FLW-0954] 11 hooked clock pins buffered at both ends
    [INFO FLW-0964] 23 of 12257 clock pins buffered on their own; worst clock pin slew 0.262 ns, 13 over 0.24 ns
    [INFO FLW-0957] 36 delay stages in the clock domains
    [INFO FLW-0962] cts: setup WNS 0.339 ns, TNS 0.000 ns, hold WNS 0.024 ns

``4_clock_tree.rpt`` (slow corner): ``clk`` 11,932 pins from 4.759 to 5.638 ns,
mean 5.136 ns, skew 0.879 ns (run 009: 0.591 ns; the pins with a buffer of
their own come about 0.2 ns later); ``aclk`` 95 pins, mean 5.112 ns, skew
0.402 ns. 380 hold buffers. The typical-corner session counted 33 clock pins
over 150 ps, the worst 0.368 ns at the ring bank 1 ``clk1`` pin, whose hook
buffer was still legalized 430 um away.

Run 010: global routing
-----------------------

41.5 minutes at 12 threads. The route overflows by 758 gcells (met1 266,
met2 267, met3 181, met4 44). Of the 559 entries of ``congestion.rpt``, the
overflow sums to 241 in the 100 um square at x 1,700 to 1,800 um, y 0 to
100 um, and most of the rest lies between x 1,500 and 1,800 um below y 200 um:
the south-east corner of the lane 1 scratch bank (1,292.6 to 1,772.4 um by
65.6 to 463.1 um), whose port 0 pins face the channel of about 46 um between
the bank's keep-out and the core's south edge. 360 entries are gcells with no
capacity at all that a net still crosses. The repair ended at::

    [INFO FLW-0962] grt: setup WNS -0.922 ns, TNS -54.184 ns, hold WNS 0.045 ns

(run 009: -0.671 ns), the worst endpoints again lane 0's radix-4 ``held``
registers, which the placer put in that south channel.

Run 010: detailed routing, fill and GDS
---------------------------------------

Twelve rounds (``DETAILED_ROUTE_END_ITERATION`` = 11) took 78 minutes at 12
threads:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - Violations
     - 57,629
     - 33,177
     - 30,934
     - 5,640
     - 1,183
     - 521
     - 339
     - 323
     - 299
     - 283
     - 268
     - 267

The 267 left are 219 shorts and 48 metal spacing violations
(``5_route_drc.rpt``), 208 of them in the 200 um square at x 1,600 to
1,800 um, y 0 to 200 um, where global routing overflows. 804 nets (901 pins)
break the antenna rule; antenna repair is off. The finishing stage took 10.5
minutes and its timing of the routed block (its own extraction, slow and fast
corners, flow SDC) reads::

    [INFO FLW-0962] route: setup WNS 0.143 ns, TNS 0.000 ns, hold WNS -0.048 ns

The worst setup endpoints are lane 0's radix-4 ``held`` registers at +0.14 ns.
The block has 465,546 instances with filler and taps, 5,181,754 um2 with the
macros. ``6_clock_tree.rpt`` (routed, slow corner): ``clk`` from 4.854 to
5.960 ns, mean 5.265 ns, skew 1.106 ns.

Run 010: the project's own checks
---------------------------------

* Scan flush on the final netlist: PASS, 8 chains, 12,026 flops (90 s).
* Four-state run on the final netlist: PASS, 11 control outputs free of X and
  Z over 600 ``clk`` cycles.
* Stage margins (``check_margins.py``): PASS. Each stage's WNS less its
  margin lies below the routed +0.143 ns: synthesis 3.259 - 3.300, placement
  0.483 - 0.500, tree 0.339 - 0.300, global route -0.922 - 0.100.
* Slack correlation (``slack_correlation.py``, 500 worst global-route
  endpoints): FAIL, 1 of 500 within 0.4 ns; routed less global-route slack
  from +0.065 to +1.904 ns, median +1.229 ns.
* RC fit (``fit_rc.py`` on ``6_final.spef``, 150,471 nets): met1 R
  1.2128e-3, met2 1.2249e-3, met3 1.6550e-4, met4 1.6829e-4 kohm/um; C
  1.8817e-4, 1.4907e-4, 2.4034e-4, 1.7533e-4 pF/um; vias mcon 9.444e-3, via
  4.694e-3, via2 3.555e-3, via3 3.363e-3 kohm. These agree with run 008's fit
  within 1%; capacitance error rms 1.66 fF on a mean of 6.65 fF. Not applied.

Run 010: sign-off
-----------------

``signoff run signoff/aisrx.toml --record`` on run 010's GDS took 79 minutes
(DRC 4,720 s of it) after ``scripts/power_sources.py`` rewrote the supply
feed points, which did not change. The verdict::

    SIGNOFF OPEN aisrx (not signed off): 20 passed; open: size, rtl, routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, goals
     - pass (hop 164,706 cycles)
   * - gatesim, equiv, structure, crossings
     - pass (24 of 24 runs; the latch, two constant and 28 unread bits
       listed with their reasons)
   * - placement, macros, grid, corners, parasitics, sdc, constrained,
       exceptions
     - pass (9 exceptions over 9,055 endpoints)
   * - power, ir
     - pass, estimates: 151.0 mW at tt on the workload (83.8 mW the SRAMs,
       24.9 mW the clock), 0.35% (6.2 mV) static drop at the lane 1 scratch
       bank
   * - size
     - 123,370 cells against at most 108,000
   * - slack
     - func setup -0.011 ns at ss on 2 of 24,501 endpoints (lane 0 radix-4
       ``first_p`` to ``held[0][14]``); hold met (+0.007 ns); the shift mode
       meets setup, so the reset-to-output exception of commit 8049944 holds
       the path that read -2.67 ns in run 008
   * - clocks
     - 14 of 147 ``clk`` port registers over 0.5 ns from the mean at ss
       (``ch_gain[2]`` capture flop 0.581 ns); 25 of 12,027 clock pins over
       150 ps at typical, worst 262 ps at ``u_decoder/cand_req``
   * - electrical
     - 2,601 slew misses at ss (worst 15.1 ns into
       ``g_lane[0].u_lane/u_radix4/_22683_``, in the overflowing corner), 4 SRAM
       output pins over 27.56 fF (worst 30.5 fF)
   * - routing
     - 19 shorts, 269 rule violations, all between x 1,570 and
       1,775 um below y 465 um
   * - lvs
     - one short (VDD, VSS and a lane 0 radix-4 net) and 472 wires touching
       the lane 1 scratch bank's inner met1 at its edge
   * - drc
     - 36 (m1.2 13, m2.2 2, m3.2 8, m4.2 13), density not checked
   * - antenna
     - 804 nets
   * - rtl
     - as on the placed netlist below: 2,687 registers, ``s_axi_awready``
       and 183 macro inputs
   * - record
     - its 14 figures written to ``runs/signoff.csv``

Against run 008, routing, drc and lvs shrank by about half or more but stay
in the one corner where global routing overflows, the func setup miss went
from -1.374 to -0.011 ns, and ``ch_gain`` and the shift outputs now meet
their budgets.

Register matching (rtl)
-----------------------

``signoff run --only rtl`` was run on run 010's placed database (through a
configuration outside the project that names ``3_place.odb`` as the layout,
17 minutes). It fails as run 008 did: 2,685 registers' next states found
different under the register correspondence, 736 undecided, 3 differing
(``g_lane[1].u_lane.ref_req``, ``u_ring.dec_pending``, ``u_ring.fft_pending``),
``s_axi_awready`` unmatched and 183 of 527 macro inputs unmatched; 536 RTL
registers and 379 netlist registers have no partner.

The synthesized netlist shows why matching is hard: 340 of its 12,261 flops
carry an instance name that disagrees with their output net. Yosys merged
``awready_q`` and ``wready_q`` of the register block into one flop named
``wready_q$_SDFFE_PN0P_`` whose output net is ``awready_q``, which is why
``s_axi_awready`` is unmatched; the ring's ``dec_pending[1]`` flop drives a net
named after the port ``dec_rvalid``; 183 decoder flops and some in the
scheduler and message output have no RTL name at all. A trial synthesis with
``SYNTH_HIERARCHICAL`` = 0 (separate folder, not placed) matched worse: 2,033
registers differing, 4,213 unmatched, ``s_axi_wready`` unmatched. It also gave
114,973 cells against 128,640, which bears on the size item. Keeping flop
names through synthesis, as sign-off's manual advises (``splitnets``;
``rename -wire`` before ``dfflibmap``), is the next step; it changes the
netlist and needs a new run.

Run 011: the tree step of commit 8c22b6d
----------------------------------------

The tree stage alone on run 010's placement, at 4 threads in a separate
folder. The tree step now measures every clock pin before it puts in the first
pin buffer (a changed net has no wire until the next estimate, so in run 010's
pass the other pins of a buffered net read too little slew), puts a far hook
buffer only where the core leaves room beside the macro and makes it a
clkbuf_16 when that place is more than 100 um from the pin, and buffers pins
over 0.21 ns at the slow corner (on long leaf wires run 010 read 150 ps at
typical against about 0.23 ns at slow)::

    [INFO FLW-0964] 57 of 12257 clock pins buffered on their own; worst clock pin slew 0.573 ns, 27 over 0.21 ns
    [INFO FLW-0962] cts: setup WNS 0.339 ns, TNS 0.000 ns, hold WNS 0.021 ns

The 27 are counted before detailed placement legalizes the new buffers. On the
stage's database the typical-corner session counts 3 of 12,257 clock pins over
150 ps (run 010's tree: 33): two SRAM clock pins on leaves at 0.166 and
0.163 ns and the ring bank 1 ``clk1`` pin at 0.153 ns. ``clk`` skew 0.878 ns,
``aclk`` 0.399 ns at the slow corner, 379 hold buffers. Run 011 was not routed.

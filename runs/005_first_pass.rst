First pass to GDS: scan chains, clock trees and routing
=======================================================

This run took the placed design of run 004 through scan stitching, the clock
trees, global and detailed routing, the final report and GDS. Its RTL is that
of commit 9099b0a (before the two resets of commit 8cae3dd), synthesized with
the flow's settings of run 004. The flow scripts are those of commit 2547dbe
for placement and the clock trees, and of the later commits for routing
(the working copy of each stage is named below). Every stage ran at 8 threads
up to placement and 12 from the clock trees on.

Placement and scan
------------------

Global placement was run again (23 minutes), and the chains were stitched on
its result before ``repair_design``. The first stitching walked each stripe
straight up in y, which gave hops of up to 320 um across the stripe, and
``repair_design`` on the 12,000-pin scan enable net had not ended after half an
hour. Walking each stripe in 20 um columns and building the enable tree in
the stage fixed both::

    [INFO FLW-0949] chain 0: 1508 flops, 38493 um between them
    [INFO FLW-0944] chain 7: lockup latch between u_fft/u_radix4/acc_re\[3\]\[18\]$_DFFE_PP_ and u_regs/req_wdata\[29\]$_DFFE_PP_
    [INFO FLW-0948] scan enable tree of 3 levels, 4 buffers on the port
    [INFO FLW-0947] 8 chains, lengths 1508, 1508, 1508, 1508, 1508, 1507, 1507, 1507
    [INFO FLW-0962] place: setup WNS 0.014 ns, TNS 0.000 ns, hold WNS 0.043 ns

The floorplan check then failed the chains: it counted supply pins when it
picked the cells a chain may pass through, so it stopped at every buffer. With
that fixed (commit after 0adae2d) it passes on this placement and fails on a
copy with one ``SCD`` pin disconnected (``chain 3 breaks after 0 flops``). The
scan flush simulation passed on the placed netlist (8 chains, 12,061 flops,
86 s) and failed on a copy with one chain shortened (``returns the pattern
after 1507 cycles, not 1508``).

Clock trees
-----------

The tree step took 5 minutes. The 18 SRAM clock pins were held off the nets
and hung on register leaves afterwards, and repair ran to the 0.30 ns stage
margin::

    [INFO RSZ-0099] Repairing 15 out of 15 (100.00%) violating endpoints...
    [INFO RSZ-0032] Inserted 1272 hold buffers.
    [INFO FLW-0962] cts: setup WNS 0.376 ns, TNS 0.000 ns, hold WNS 0.048 ns

``scripts/clock_tree.tcl`` (``4_clock_tree.rpt``)::

    clock  corner  sinks   min_ns  mean_ns   max_ns  skew_ns
    clk    slow    11967    4.615    6.050    6.893    2.279
    clk    fast    11967    1.838    2.293    2.619    0.780
    aclk   slow       95    1.906    1.994    2.111    0.205
    aclk   fast       95    0.734    0.776    0.840    0.107

The ``clk`` insertion delay of 6 ns is two H-trees in a row, one to the five
clock gates at the root and one below each gate, whose units spread over much
of the die. The builder then delays the ungated flops to match. The ``aclk``
tree is 4 ns shorter, and that difference is skew on every path between the
two clocks, which the hold repair paid for. The SRAM clock pins arrive 0.1 to
0.9 ns after the mean, the latest on the far side of ``u_refcand``, whose
nearest register leaf is over 1 mm from its port 1 clock pin.

Global routing
--------------

Global routing overflowed in the channels. With the stock adjustments of this
flow (0.45, 0.35, 0.10, 0.10 on met1 to met4) the router's final report was::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            369316        278177           75.32%             5 /  1 / 6128
    met2            396734        281467           70.95%             1 /  5 / 11364
    met3            424716        258300           60.82%             4 /  1 / 3602
    met4            269226         90784           33.72%             1 /  3 / 2210
    Total          1459992        908728           62.24%            11 / 10 / 23304
    [INFO GRT-0018] Total wirelength: 8978431 um

Over three quarters of the overflowing gcells have no capacity at all: the
router pushed wires over the macros, where met1 to met4 are blocked. The
picture in the README marks each overflowing gcell. Most are vertical wires
across row M (ring bank 0 and the spectrum banks) and over the reference bank,
and horizontal ones along channel A. Channel A (capture, ring arbiter, FFT,
canceller) and channel B (the lanes) talk to each other and to the east
region, and row M leaves them only its two 40 um gaps and its east end to do
it in. Channel B and the east region themselves are clear. The cause is the size: 1.30 mm2 of cells
after the tree, against the 0.40 mm2 that the floorplan was planned for, in
channels sized at 55% density.

With global-route parasitics and no repair, setup fell from +0.38 ns after
the tree to -3.70 ns (TNS -251.8 ns) and hold to -1.19 ns. The worst paths
are in the lane datapaths, whose wires now detour around the overflow::

    g_lane[0].u_lane/u_radix4/diff_low[25]$_DFF_P_/D -3.6980
    g_lane[0].u_lane/u_radix4/diff_low[24]$_DFF_P_/D -3.4168

Three things stopped the route on the way and are fixed in the committed
scripts:

* With overflow, the router drops the non-default rule of one clock net at a
  time and repeats all its overflow rounds after each (``GRT-0273``). After 40
  minutes it had dropped three of 36. The rules now come off every clock net
  before the route.
* The flow's version of ORFS has no setting to allow congestion, and
  ``GLOBAL_ROUTE_ARGS`` carries ``-allow_congestion`` only into the first
  route. The reroute after the repair step stopped the stage (``GRT-0116``),
  so the stage hook adds the flag to every route of the stage.
* Each incremental reroute after repair at global routing repeats the
  overflow rounds, so repair stops at the clock tree stage in this pass.

Antenna repair after global routing (30% ratio margin) inserted about 1,400
diodes, and the detailed placement that follows it could not fit them into the
full channels (``DPL-0036``). The stage now only reports antennas.

Detailed routing
----------------

Detailed routing started from the overflowing global route at 14 threads.
Pin access took 10 minutes and the first round 30, and it ended with 139,251
violations, most of them shorts where the global route had put more wires
than tracks::

    [INFO DRT-0199]   Number of violations = 139251.
    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0      0  17695      0   3250      0   7266      0   2336
    Short                0     40  51126    216   9211    883  26381    508   4041
    Total wire length = 6404714 um.
    Total number of vias = 1248709.

The second round (26 minutes) brought that down to 84,071, still mostly shorts
on met1::

    [INFO DRT-0199]   Number of violations = 84071.
    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0  13840      0   2067      0   5006      0   2172
    Short                0  42212      3   7447     44   8780     46   2361

The router went on into a third round, which this pass stopped before it
ended, so no routed database was written. Rounds that remove about 40% of the
violations each will not clear a route whose global plan has 23,000 gcells of
overflow. The fix is upstream: fewer cells (the synthesis study below) and
channels that let channel A reach channel B through row M.

Netlist checks and the RTL
--------------------------

The four-state simulation of the synthesized netlist found three control
outputs unknown after reset::

    four_state: msg_last = x at 221.34 ns (clk cycle 0 after release)
    four_state: s_axi_bresp = x0 at 221.34 ns ...   s_axi_rresp = x0 ...

The flops behind them were loaded only by traffic. Commit 8cae3dd resets both
in their own domain. Sign-off's gate-level runs from random starts had failed
``test=axi`` from two of the three seeds (``irq is 1``): the overrun hop
searched a reference bank that the bench had never written, the lanes found
candidates in it and the decoder raised a CRC failure. The interface leaves
the reference undefined after power-up, so the run now writes one first. On a
synthesis of commit 8cae3dd the four-state run passes and all 12 gate-level
runs pass from every start.

Synthesis study
---------------

On the frozen RTL, with no RTL change, synthesis settings give (ideal clocks,
no wires, slow corner):

.. list-table::
   :header-rows: 1

   * - Setting
     - Instances
     - Cell area
     - Synthesis WNS
   * - the flow's (``-noabc``, ``ABC_AREA`` = 1)
     - 164,484
     - 946,164 um2
     - +3.23 ns
   * - ``SYNTH_ARGS`` empty
     - 132,065
     - 823,166 um2
     - +3.26 ns
   * - that with ``ABC_AREA`` = 0
     - 107,029
     - 852,997 um2
     - -2.73 ns
   * - that with the stock adder map
     - 99,816
     - 801,340 um2
     - -8.51 ns
   * - ``SYNTH_ARGS`` empty, ``-booth``, ``SYNTH_OPT_HIER`` = 1
     - 114,343
     - 758,231 um2
     - +2.18 ns
   * - the same, flat
     - 108,823
     - 727,999 um2
     - +2.76 ns

``ABC_CLOCK_PERIOD_IN_PS`` changes nothing, because the flow's ABC scripts
take no delay target (6,000, 9,000 and 13,020 ps gave identical netlists).
No setting reaches the ceiling of 72,000, and none was placed.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Note
   * - synthesis
     - +3.23 ns
     - -0.03 ns
     - ideal clocks, no wires
   * - placement
     - +0.014 ns
     - +0.043 ns
     - ideal clocks
   * - clock tree
     - +0.376 ns
     - +0.048 ns
     - after repair, placement RC
   * - global routing
     - -3.70 ns (TNS -251.8 ns)
     - -1.19 ns
     - global-route RC, no repair, 23,304 overflow

Not run or unchecked
--------------------

* Detailed routing did not complete within this pass (84,071 violations
  after two rounds, stopped in the third), so there is no GDS, and sign-off
  has not run on a routed block in either mode. The RC fit, the slack
  correlation of the 500 worst endpoints and the check of the stage margins
  against routed slack wait for that. ``make signoff`` and these three
  scripts have not run to their end on this design.
* The scripts for the routed stages (``flow/final_post.tcl``,
  ``scripts/fit_rc.py``) were not reached in this run.
* The placement and clock tree of this run used ``improve_placement``, which the
  committed flow no longer runs, and the stitching stage of this run did not
  yet run ``global_connect`` on its new cells.
* The netlist of this run is from the RTL before commit 8cae3dd.

One round of detailed routing and a sign-off run on it
------------------------------------------------------

After run 005's record above, its global-route database was routed again in a
separate work tree of commit 340360d with ``DETAILED_ROUTE_END_ITERATION`` = 0
at 6 threads (pin access, then 49 minutes for round 0, 139,251 violations as
before), filled, finished and streamed to GDS by the committed finishing stage.
Sign-off then ran on that GDS with every check but the function group
(``--only`` with the logic, layout, decks and timing checks, ``gatesim`` and
``goals``). Its netlist is that of RTL commit 9099b0a, from before the freeze,
and the checks ran against the RTL of commit 340360d, so ``rtl`` compares two
versions and its failure (``msg_last``, ``s_axi_bresp``, 3,143 registers) is
that difference, not a finding on the frozen RTL. Figures from sign-off's
report of that run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - gatesim
     - pass, 24 of 24 (synthesized and final netlist, three random starts and all ones)
   * - equiv
     - pass, 6 of 6 (with ``scan_en`` = 0 and ``test_mode`` = 0)
   * - crossings, grid, macros, placement, corners, parasitics
     - pass
   * - power
     - pass: 152.5 mW on ``test=workload`` at tt (macros 83.8 mW, clock 23.6 mW); an estimate, since the SRAMs have typical-only models
   * - ir
     - pass: 0.35% on VSS, 0.34% on VDD (limit 3%), fed at the met5 strap ends
   * - size
     - fail: 159,190 cells, buffers and ties aside, against at most 108,000
   * - structure
     - fail: ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constant (the slave answers only OKAY and SLVERR), and 28 inputs are unread (among them ``ch_i[0]``, ``ch_i[1]``, ``ch_i[12]`` to ``ch_i[14]``: rounding 12 bits to 8 at bit 4 reads no bit below bit 3, which makes 24; by the RTL the other four are the two low bits of each AXI address, which the word-addressed registers never read; the report lists only five names)
   * - routing
     - fail: 38,254 shorts; 52,274 router violations in all
   * - antenna
     - fail: 944 nets (no repair in this run)
   * - drc
     - fail: 35,189 (m1.2 16,680, m2.2 10,335, m3.2 5,027 and others)
   * - lvs
     - fail: 9,206 shorts, and wires touching the SRAMs' inner met1 (70,160 and 8,163 faults at their edges)
   * - slack
     - fail: setup -2.59 ns func and -2.76 ns shift (``aresetn`` to ``s_axi_awready``) at ss; hold -1.21 ns (decoder), output hold -1.50 ns at ``scan_out[7]``
   * - clocks
     - fail: port registers up to 0.81 ns from the mean arrival (limit 0.5 ns); clock slew 472 ps at tt on 93 pins (limit 150 ps)
   * - electrical
     - fail: 5,919 slew and 80 capacitance misses at ss
   * - goals
     - error: the run measures no ``bench_hop_cycles`` without the bench

The whole run took 85 minutes, at low priority beside other runs. It is a
sign-off run on a routed GDS of the full design, but not of the frozen RTL and
not in one run with the function checks, so it does not stand for the full
sign-off that the first pass asks for.

The flow results on that route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's three scripts ran on the same one-round route and its
extraction (``6_final.spef``). Its wires still hold 52,274 router violations,
38,254 of them shorts, so these figures measure the scripts on a full-size
routed block, not a clean route of the frozen RTL.

``scripts/slack_correlation.py`` (500 worst setup endpoints at global
routing, no repair, against the routed, extracted slack)::

    500 endpoints: routed minus global-route slack from -0.227 to +2.168 ns, median +0.814 ns
    122 of 500 (24.4%) within 0.4 ns
    CORRELATION FAIL: under 90% within 0.4 ns

``scripts/check_margins.py`` (routed WNS -1.555 ns, hold -1.337 ns, from the
finishing stage's report)::

    stage       WNS ns    margin   less margin    routed  verdict
    synth        3.234     3.300        -0.066    -1.555  OPTIMISTIC
    place        0.014     0.500        -0.486    -1.555  OPTIMISTIC
    cts          0.376     0.300         0.076    -1.555  OPTIMISTIC
    grt         -3.698     0.100        -3.798    -1.555  ok
    MARGINS FAIL: synth, place, cts predict a better WNS than routing gave

``scripts/fit_rc.py`` (189,192 nets; capacitance error rms 1.92 fF on a mean
of 6.69 fF, resistance error rms 0.5 ohm on a mean of 73.5 ohm), against the
generated set-up that the flow uses (``build/tech/setRC.tcl``), in kohm/um,
pF/um and kohm a cut:

.. list-table::
   :header-rows: 1

   * - Layer
     - R fitted
     - R set-up
     - C fitted
     - C set-up
   * - met1
     - 1.214e-3
     - 1.665e-3
     - 2.104e-4
     - 2.003e-4
   * - met2
     - 1.224e-3
     - 1.665e-3
     - 1.314e-4
     - 1.747e-4
   * - met3
     - 1.662e-4
     - 2.322e-4
     - 2.578e-4
     - 2.168e-4
   * - met4
     - 1.686e-4
     - 2.322e-4
     - 1.772e-4
     - 1.750e-4

Vias: mcon 9.44e-3, via 4.72e-3, via2 3.56e-3, via3 3.39e-3 (set-up 9.30e-3,
4.50e-3, 3.41e-3, 3.41e-3). The fitted values are not in the flow: they come
from a route full of shorts, whose extraction joins nets, and global routing
there ran with 23,304 gcells of overflow, so the correlation above says more
about the detours than about RC. The fit and the correlation are to be
repeated on a clean route of the frozen RTL.

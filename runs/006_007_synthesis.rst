Runs 006 and 007: ABC synthesis, the freeze outline and wider channels
======================================================================

Run 005 showed that the size of the netlist (164,506 instances, 1.30 mm2 of
cells after the tree) and the shape of the channels made global routing
overflow by 23,304 gcells, and detailed routing could not clear it. These two
runs change synthesis and the floorplan and nothing else: the RTL is that of
the freeze commit 8cae3dd. Both ran with the committed flow of the commit named
in each section, at 8 threads (run 006) and 6 then 10 threads (run 007).

Floorplan (commit 58e3435)
--------------------------

The floorplan generator now takes the core declared at RTL freeze (2,730.56 x
1,950.24 um) instead of sizing the core from the synthesized area again, so
the outline stays fixed from the freeze on. Run 005's congestion report had
two causes, and each has its own change:

* Vertical wires across row M (ring bank 0 and the two spectrum banks), which
  channel A and channel B only cross through the gaps of that row. Its gaps
  are now 150 um (``GAP_M``), against 60 um; row M's east pocket is 381 um.
* Horizontal wires along channel A (ring banks to the FFT and the canceller)
  spilled over rows N and M in a channel of 171 um. Channel A is now at least
  320 um (``CHANNEL_A_MIN``), and channel B is 337 um.

The floorplan check holds the placed core to the declared outline when it is
given one, and reports the utilization instead of judging it against the
starting 46%. Seen to fail on run 005's placement::

    FAIL outline: core 2570.48 x 1836.00 um, declared at RTL freeze 2730.56 x 1950.24 um

Synthesis
---------

From the synthesis study of run 005, ``SYNTH_ARGS`` empty (ABC maps the
logic) with Booth multipliers keeps the flops (12,261) and the hierarchy:

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Instances
     - Cell area
     - Placed setup WNS (ideal clocks)
   * - 005
     - ``-noabc``
     - 164,506
     - 0.946 mm2
     - +0.014 ns
   * - 006
     - ABC, ``-booth``
     - 119,741
     - 0.785 mm2
     - -0.788 ns
   * - 007
     - ABC, ``-booth``, Kogge-Stone carry map
     - 128,631
     - 0.808 mm2 (synthesis study)
     - +0.483 ns

``-booth`` in ``SYNTH_OPERATIONS_ARGS`` replaces the flow's default, which
carries the Kogge-Stone carry map, so run 006's adders were ripple-carry. Its
worst placed path is one such carry chain of about 30 ``nand2`` stages in a
lane's radix-4 datapath (``3_place_timing.rpt``)::

    Startpoint: g_lane[0].u_lane/u_radix4/first_p$_DFF_P_
    Endpoint: g_lane[0].u_lane/u_radix4/held[0][67]$_DFF_P_
    ...  _18739_ .. _18885_ (sky130_fd_sc_hd__nand2_2), 0.12 to 0.14 ns each
                                 -0.79   slack (VIOLATED)

Run 007 adds the carry map back (commit d934c44) and meets placement with
+0.48 ns. On run 006's netlist the four-state run passed
(``four_state: PASS, 600 clk cycles after reset``) and all 12 sign-off
gate-level runs passed on the synthesized netlist from the three random starts
and from all ones (``signoff run --only gatesim``, 12 of 13 items; the 13th is
the final netlist, which did not exist).

Run 006 after placement (commit 58e3435)
----------------------------------------

The tree step's repair reached -0.35 ns, and the legalization after it moved
one cell by 221.8 um, after which setup read -1.75 ns on the decoder's
``origin`` registers (hold +0.04 ns, 30 hold buffers)::

    [INFO FLW-0962] cts: setup WNS -1.746 ns, TNS -20.637 ns, hold WNS 0.037 ns

``scripts/clock_tree.tcl`` (``4_clock_tree.rpt``)::

    clock  corner  sinks   min_ns  mean_ns   max_ns  skew_ns
    clk    slow    11932    4.970    6.351    7.783    2.813
    clk    fast    11932    1.895    2.404    2.971    1.076

Global routing with the new channels (same adjustments as run 005) ended with
837 gcells of overflow, against 23,304, and 7.12 m of wire against 8.98 m::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            466981        228688           48.97%             6 /  0 / 274
    met2            496663        223737           45.05%             0 /  4 / 307
    met3            532542        212985           39.99%             5 /  1 / 229
    met4            336189         73100           21.74%             1 /  1 / 27
    Total          1832375        738510           40.30%            12 /  6 / 837

After five rounds the remaining overflow lay in row M's gap between the two
spectrum banks and around the lane scratch banks in row S. Repair at global
routing (on again in this commit) then fixed 1,149 slew and 54 capacitance
violations with 630 buffers, and the legalization after it stopped::

    [INFO DPL-0035]  u_ring/g_bank\[3\].u_sram/wire75038
    [INFO DPL-0035]  u_fft/u_radix4/wire75041
    [ERROR DPL-0036] Detailed placement failed.

``repair_design`` places wire buffers on the Steiner tree of a long net, which
can cross a macro; these four lay inside ring bank 3, farther from a row than
the legalizer's default reach (500 sites, 100 rows). Commit d934c44 lets every
legalization of the global-route stage move a cell by a macro's size
(700 x 450 um). Run 006 stopped there; run 007 carries on with that fix.

Run 007 (commit d934c44)
------------------------

Placement (17 minutes of global placement at 6 threads) met setup with ideal
clocks; the chains are 1,503 or 1,504 flops::

    [INFO FLW-0947] 8 chains, lengths 1504, 1504, 1503, 1503, 1503, 1503, 1503, 1503
    [INFO FLW-0962] place: setup WNS 0.483 ns, TNS 0.000 ns, hold WNS 0.058 ns

The tree step (11 minutes at 10 threads) repaired to +0.12 ns with 1,304 hold
buffers, short of its 0.30 ns margin::

    [INFO FLW-0962] cts: setup WNS 0.118 ns, TNS 0.000 ns, hold WNS 0.050 ns

    clock  corner  sinks   min_ns  mean_ns   max_ns  skew_ns
    clk    slow    11932    5.192    6.266    7.633    2.441
    clk    fast    11932    1.965    2.377    2.904    0.939

Global routing left 745 gcells of overflow after its first route::

    met1            469153        231694           49.39%             5 /  0 / 283
    met2            496663        227213           45.75%             1 /  3 / 240
    met3            532542        214139           40.21%             3 /  0 / 201
    met4            336189         76634           22.79%             0 /  1 / 21

With global-route parasitics setup read -2.30 ns, 2.4 ns worse than after the
tree, on the same radix-4 paths. ``repair_design`` inserted 671 buffers for
1,138 nets, and ``repair_timing`` ran 63 minutes (3,800 s) and stopped at
-1.33 ns (204 endpoints, ``RSZ-0062``), then fixed hold with 290 buffers
(+0.051 ns). Antenna repair then found 880 violations, inserted 81 jumpers,
and its own reroute, which is not given ``-allow_congestion``, stopped the
stage::

    [INFO GRT-0012] Found 808 antenna violations.
    [WARNING GRT-0243] Unable to repair antennas on net with diodes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stage ran 2 hours 4 minutes and wrote no database. The committed flow
now leaves antenna repair out of global routing again. Detailed routing, GDS
and sign-off were not reached in this run.

What these runs leave open
--------------------------

* The 745 gcells of overflow (row M's gap between the spectrum banks, and
  row S around the scratch banks) and the 2.4 ns between clock-tree and
  global-route slack. Whether the placement-stage wire RC is too optimistic
  is for the RC fit (``scripts/fit_rc.py``) on a routed run of this netlist.
* The ``clk`` tree: 6.3 ns of insertion and 2.4 ns of skew at the slow
  corner, as in run 005.
* The size: 128,631 synthesized instances against the ceiling of 72,000.

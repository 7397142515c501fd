Runs 033 and 034: row M gaps of 250 um, and the RTL without the training in the estimate
=========================================================================================

Run 033 takes the RTL at 1104bc6 with the floorplan of 2fea6d1 (row M gaps of
250 um, an east pocket of 181 um) from an empty folder (commit aa2c8fe) to
the first global route of its global-route stage, to judge the 250 um gaps
on that netlist. Run 034 takes the RTL at 59e4c4a, whose canceller leaves
the training sequence out of its estimate, from an empty folder to the end
of detailed routing: its first start (flow at 59e4c4a) was stopped in
placement repair, and the second (flow at 9cc9b04) holds the placer's step.
Thread counts are the Makefile's, and every timing figure is at the slow
corner (ss).

Run 033: the 250 um gaps on the netlist of 1104bc6
--------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Start
     - Placement
     - Tree stage
     - First global route
   * - run 032 (156257e), gaps 300 um, for reference
     - -0.269 ns
     - +0.170 ns
     - 16,387 gcells, 59.1% used
   * - run 033 (aa2c8fe), gaps 250 um
     - -0.492 ns
     - +0.197 ns
     - 4,848 gcells, 54.9% used

Synthesis gave 157,997 instances, as in run 032. The first route ends::

    met1            460063        290993           63.25%             5 /  1 / 1424
    met2            497678        309030           62.09%             1 /  6 / 1697
    met3            532675        294566           55.30%             4 /  1 / 1389
    met4            336925        108301           32.14%             1 /  3 / 338
    Total          1827341       1002890           54.88%            11 / 11 / 4848

Of the 4,007 gcells that its congestion report lists after the last round,
2,056 lie over SRAMs, where met1 to met4 are blocked: 1,408 over spectrum bank
1 (1,220 of them vertical) and 421 over spectrum bank 0, nearly all with a
capacity of 0. Nets with no hierarchy prefix (placement repair buffers)
cross spectrum bank 1 from one side of row M to the other in 61 to 69
gcells each, with nets of the capture, spectrum, decoder, message output
and register units. The other 1,951 lie in the channels, most at the
north edge of row M from x = 800 to 2,800 um and in channel A above the
gaps. The run was stopped in the stage's repair once the first route had
been read, since the RTL changed.

Run 034, first start: placement diverged
----------------------------------------

Synthesis of the RTL at 59e4c4a gave 157,883 instances. In global placement
the second timing-driven round raised the target density to 0.663, after
which the wirelength grew step by step from 5.3 to 150 m over 560
iterations without tripping the placer's divergence check, which in run 033
had caught a sudden jump and gone back to a snapshot. Placement repair then
had added 270,000 buffers and 106% to the cell area when it was stopped (run
033's added 1,953 buffers). The placer's step
is now held to 1.02 of the last (``MAX_PLACE_STEP_COEF``, 9cc9b04; the
flow's default is 1.05).

Run 034
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Stage
     - Result
   * - synthesis
     - 157,883 instances (``count_cells.py``), utilization 38.0%
   * - placement
     - setup +0.338 ns (TNS 0), hold +0.043 ns; 45.3% of the placeable area
       once placed and repaired (47.8% in run 032)
   * - tree stage
     - setup +0.165 ns (TNS 0), hold +0.049 ns
   * - first global route
     - 115 gcells of overflow, 44.4% of met1 to met4 used, 8.04 m of wire
   * - the stage's route after clock balance
     - 149 gcells (met1 2, met2 74, met3 44, met4 29), 44.5% used, 8.10 m
   * - end of the stage (1,943 s)
     - setup +0.075 ns (TNS 0), hold +0.051 ns; antenna repair from 107
       violations to 0 in five rounds

The clock balance on the first route put 0 to 4 ``clkbuf`` stages on the
branches towards a target of 6.196 ns (the 90th percentile of the 14,109
``clk`` register arrivals).

With the held step the legalized placement has 4.53 m of half-perimeter
wire against run 033's 5.48 m (the global placer's last round 3.72 m against
5.33 m), and global routing uses 44.5% of the resources against 54.9%, near
run 029's 44.7%. The overflow is 149 gcells against run 029's 437, which
detailed routing cleared. The setup at the stage's end (+0.075 ns) is above
its margin of 0.05 ns, so detailed routing was started on this database.

Detailed routing
----------------

Detailed routing of the global-route stage's database ended with 0
violations (76,924 after the first round, 6,864 after the fourth, 0 after
the ninth). Antenna repair found 111 violations, placed diodes and routed
again to 0 violations, and the second check found 0 nets. The stage took
3,934 s at 12 threads, the first 46 minutes of it beside a CI run.

ECO
---

On the kit's extraction the routed block read, before the ECO, setup
-0.254 ns (TNS -0.832 ns) and hold +0.205 ns at ss, and setup +3.086 ns and
hold -0.040 ns at ff, with 319 pins over their slew limit and 2 over their
capacitance limit; 2 clock nets were over 0.5 ns of slew (run 029: -0.294 ns
setup, -0.058 ns hold at ff, 323 slew pins, 0 capacitance pins). The design
round buffered 6 macro outputs, repaired 109 nets over a limit on the
extraction (60 cells resized, 95 added, 22 removed) and unrouted 12 nets for
its reroute. After its reroute and extraction: 0 routing and 0 antenna
violations, setup -0.128 ns (TNS -0.590 ns) at ss, hold -0.041 ns at ff, 11
pins over their slew limit and 1 over its capacitance limit, and its verdict
passed (``5_2_eco_design.odb``), unlike run 029's.

The timing round, rerouted and extracted again, left 0 routing and 0
antenna violations, setup -0.000 ns (under 0.5 ps, TNS -0.000 ns) at ss and
hold +0.052 ns at ff, with the same 11 slew pins and 1 capacitance pin. It
warned that setup is still negative (``FLW-0980``), and its verdict and
database had not been written when this record was.

Not done
--------

The end of the ECO's timing round, the final database, the GDS and the
whole sign-off of the RTL at 59e4c4a. The ECO's figures, the final database, the GDS and
the whole sign-off of the RTL at 59e4c4a do not exist yet. Run 029 (flow at c95f222, sign-off at
220e3e8), of the RTL at c95f222, stays the last finished layout.

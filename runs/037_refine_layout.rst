Run 037: the layout of the canceller's refinement, stopped at global routing
============================================================================

Run 037 takes the RTL and flow at ee2dd2f from an empty build folder, with
the Makefile's thread counts (8 to placement, 12 from the tree on). The
canceller now gathers five moment sums for each of its three trial starts
and refines each half's amplitude from them, which added about 218,000 um2
of cells to channel A. Timing figures are at the slow corner (ss).

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Stage
     - Run 035 (RTL at 59e4c4a)
     - Run 037 (RTL at ee2dd2f)
   * - Synthesis
     - 157,883 instances, 984,821 um2
     - 192,941 instances, 1,202,587 um2; setup +2.845 ns on ideal clocks
       (below the margin of 3.15 ns, at the decoder's CORDIC ``vector_y``)
   * - Starting utilization
     - 38.0%
     - 46.3% (target 46% within 0.5 points, met)
   * - Channel A (floorplan's regions)
     - 552,614 um2 of cells, density 0.438
     - 788,098 um2 of cells on 1,470,649 um2, density 0.536
   * - Placement
     - +0.338 ns, hold +0.043 ns
     - -0.039 ns (decoder ``vector_y[19]``; the canceller's worst +0.43 ns),
       hold +0.043 ns; minimum feasible density 0.60 to 0.62
   * - Tree stage
     - +0.165 ns, hold +0.049 ns
     - +0.180 ns, hold +0.051 ns
   * - First global route
     - 115 gcells of overflow, 44.4% of met1 to met4 used
     - 9,654 gcells of overflow, 57.5% used
   * - Global-route stage
     - 149 gcells, +0.075 ns, hold +0.051 ns
     - stopped in its timing repair, 25 minutes in

The first route's congestion report (``congestion_clock_balance.rpt``) holds
7,711 congested gcells. The canceller's nets are the largest share in 3,903
of them, the top level's in 1,236, the ring's in 896 and the first lane's in
697, and most lie in the middle of channel A (x from 1,000 to 1,500 um, y from
800 to 1,600 um), where the canceller is placed::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Total          1819486       1046956           57.54%            13 / 14 / 9654

Channel A's cells grew from 552,614 to 788,098 um2, and its routing
demand with them. Detailed routing was not started on that overflow. The
canceller's refinement takes 391,000 um2 with its trial correlator and
CORDIC, against 173,000 um2 before it (synthesis), most of it in the moment
sums of three trials, their first-half copies and their multipliers. The next
layout needs that hardware smaller, or more room for it, before detailed
routing.

Not run: detailed routing, the ECO, the GDS and sign-off of this RTL.

Placement on the corrected floorplan
====================================

Same RTL and settings as run 002, with the scan growth counted in the
floorplan script and the rows cut back around the macros before taps
(``flow/tapcell.tcl``). The core is 2,581.98 x 1,844.16 um. The run went through
detailed placement (``3_place.odb``)::

    [INFO FLW-0902] 11255 scan flops
    [INFO TAP-0005] Inserted 30358 tapcells.
    [INFO FLW-0012] Placement violations .
    [INFO FLW-0931] setup WNS 0.7833325321223612 ns, TNS 0.0 ns

The slack is the functional mode at the slow corner, with scan flops, clock
gates, the 5% derates, 30% on the SRAMs and the 0.4 ns uncertainty, and ideal
clocks. The worst paths are in lane 0's radix-4 datapath (``q_p[0]`` to
``held[0][40]``, 0.78 ns; ``bypass_in`` to ``held[0][77]``, 0.85 ns), then the
decoder to canceller handoff (``u_decoder/cancel_time[0]`` to
``u_canceller/mod_m[9]``, 0.94 ns) and the canceller's ``estimating`` to
``p2_as[21]`` (0.94 ns). The canceller path of run 002 dropped out of the top of
the list once the larger core spread its logic.

``scripts/check_floorplan.py`` passes every item: utilization 45.9% of
2.264 mm\ :sup:`2` placeable, keep-outs on all pin sides off the core edge,
277 pins on their edges, port 0 of each of the nine macros facing its
channel, 11,255 scan flops and no plain flop, met1 to met4 for signals and
met5 for supply only. ``signoff run --early`` on the placed database gives
SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc
passing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 003
   * - stage reached
     - resize
     - detailed placement
   * - setup WNS, slow (ns)
     - +0.24 (before detailed placement)
     - +0.78
   * - TNS (ns)
     - 0.00
     - 0.00
   * - hold WNS, fast, ideal clocks (ns)
     - +0.04
     - +0.04
   * - utilization, synthesized cells with scan
     - 49.6%
     - 45.9%
   * - utilization once placed and repaired
     -
     - 56.7%
   * - design area with macros (um\ :sup:`2`)
     - 3,681,160
     - 3,694,219

Placement repair grew the cells from 1.04 to 1.28 mm\ :sup:`2`, mostly buffers
for the 0.5 ns transition limit and long nets. Not run: clock tree, global
route (so no overflow figure) and anything after. Chains are not stitched.

First placement
===============

The first run through placement (``make place``, same RTL as run 001) went
through global placement and repair and then stopped in detailed placement::

    [WARNING DPL-0004] Placed in rows check failed (1161).
     TAP_TAPCELL_ROW_10_1006
    [ERROR DPL-0033] detailed placement checks failed.

The platform's tap script inserts taps in every row, including the rows that
run through the 8 um hard keep-outs beside the SRAMs, and the legality check
treats a cell inside a hard placement blockage as off its row. The fix is an
own tap script (``flow/tapcell.tcl``) that cuts the rows back by the keep-out
width around every macro before placing taps.

The floorplan of this run was also too small. The placed design read 49.6%
utilization in ``scripts/check_floorplan.py``, outside 46% +/- 2, because the
floorplan script had missed the scan growth in most modules (run 001). With
the parser fixed, the core grows from 2,536.44 x 1,811.52 um to
2,581.98 x 1,844.16 um.

Timing was read on the resized database (``3_4_place_resized.odb``) in a
separate session with the functional SDC, both corners and the kit-derived RC,
ideal clocks::

    worst slack max 0.24
    tns max 0.00
    worst slack min 0.04

The worst paths are in the canceller, ``mod_m[0]`` to ``p1_shift[4]`` through
45 cells (11.90 ns), and in lane 0's radix-4 datapath, ``q_p[0]`` to
``held[0][43]`` (slack 0.41 ns). Both were sent to their owners, because the
clock tree and its skew will take most of what is left.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
   * - stage reached
     - resize (detailed placement failed)
   * - setup WNS, slow, ideal clocks
     - +0.24 ns
   * - TNS
     - 0.00 ns
   * - hold WNS, fast
     - +0.04 ns
   * - design area (with macros)
     - 3,681,160 um\ :sup:`2`
   * - utilization of the placeable area
     - 49.6% (target 46% +/- 2)

Nothing after resize was run, and the timing above has no detailed placement
behind it.

Run 032: the mended RTL with wider row M gaps, not routed
=========================================================

Run 032 takes the RTL at 1104bc6 (the timing retry, the capture fence, the
registered record fields and the smaller canceller) from an empty folder to
the first global route of its global-route stage, with row M's gaps at 300
um. Two trial starts came before it, and one placement with regions was
stopped. Thread counts are the Makefile's, and every timing figure is at the
slow corner (ss).

Trials
------

Run 031's first global route left 5,950 of its gcells of overflow over the
SRAMs of row M, where met1 to met4 are blocked, most of it vertical over
spectrum bank 0 and ring bank 0. Only about 250 nets have pins on both sides
of the row, but those that lie at x = 1,100 to 1,400 um went straight over
the bank rather than through the gaps, whose mouths were crowded by channel
A's horizontal wiring. The placed cells fill every channel evenly at 55 to
65% of each 150 um bin, so there was no empty area to move logic into.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Start
     - Placement
     - Tree stage
     - First global route
   * - run 031 (3f5c1b6), row M gaps 150 um, for reference
     - -0.091 ns
     - +0.186 ns
     - 6,624 gcells, 57.8% used
   * - same netlist (a636e40), gaps 250 um
     - -0.055 ns
     - +0.147 ns
     - 4,275 gcells, 56.4% used
   * - run 032: RTL at 1104bc6, gaps 300 um (156257e)
     - -0.269 ns
     - +0.170 ns
     - 16,387 gcells, 59.1% used

The 250 um trial's first route ends::

    met1            459510        294949           64.19%             4 /  1 / 1156
    met2            497678        307858           61.86%             1 /  5 / 1364
    met3            532675        315367           59.20%             5 /  1 / 1422
    met4            336925        111800           33.18%             1 /  3 / 333
    Total          1826788       1029974           56.38%            11 / 10 / 4275

and run 032's::

    met1            461074        308992           67.02%             6 /  1 / 4458
    met2            498003        331704           66.61%             1 /  6 / 6644
    met3            533283        320380           60.08%             5 /  1 / 3931
    met4            337284        120880           35.84%             1 /  4 / 1354
    Total          1829644       1081956           59.13%            13 / 12 / 16387

At 300 um the east pocket of row M is 81 um wide, and run 032's overflow is
worst at the east end, over spectrum bank 1 (3,265 gcells of vertical
overflow) and in channel B beside it, as well as over spectrum bank 0 and in
channel A. Its netlist differs from the trials' too (157,997 instances
against 159,258), and the placement ended 0.21 ns worse, so the two changes
are not separated. The floorplan was set back to 250 um (2fea6d1), the one
width with a like-for-like gain, which has not yet been run on this netlist.

Placement regions
-----------------

Regions were to keep the decoder wholly in channel A and the lanes in channel
B and the east region, since the placer put pieces of both on the far side of
row M. With only those two units in regions, global placement stopped::

    [INFO GPL-0017] Fixed instances area:       5284823.565 um^2
    [ERROR GPL-0301] Utilization 1120.759 % exceeds 100%.

because the placer counts the regions as blocked for every cell outside them.
With every movable cell in one of two regions, global placement finished,
but it placed cells over the SRAMs inside each region's bounding box (33 to
68% of a 150 um bin over the ring banks of row N). Legalization then ran for
22 minutes and, with the regions released after global placement, for 27
minutes without finishing, and both were stopped. The regions were taken out
(156257e).

Not done
--------

Global-route repair, antenna repair, detailed routing, the ECO and the whole
sign-off of this RTL. Run 029 stays the layout of record. Next: run the 250
um floorplan on this netlist and judge it at the first global route; the
channels are full, so the route needs less wiring rather than another
arrangement of the same rows.

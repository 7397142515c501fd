Placement of the current RTL in a clean checkout
================================================

This run is CI's own command (``.ci/run``, which calls ``make ci``) on a
fresh clone of commit 2f688ae, with an empty home folder and an empty build
folder. Its RTL is the RTL of the later commits too: it has the search
path's timing pass, the canceller's write-back register and the gain history
written under constant indices. It took 52 minutes, of which 27.5 were
global placement (8 threads) and 5.6 synthesis.

The flow reached detailed placement. The placement report gives::

    [INFO FLW-0931] setup WNS 0.05734612946821759 ns, TNS 0.0 ns
    worst slack min 0.04

with the functional SDC, both corners and the kit-derived RC, ideal clocks.
The setup slack fell from +0.78 ns in run 003 to +0.06 ns, but the worst
paths are no longer inside the datapaths. They are the channelizer inputs
into their capture registers, whose 8.5 ns budget leaves about 4.1 ns::

    0.04 ch_i[17] (input port clocked by clk) -> u_capture/i_q[17]
    0.04 ch_q[27] (input port clocked by clk) -> u_capture/q_q[27]

These inputs go straight into flops placed at the west pins, so once the
tree is built the margin depends on the insertion delay at those flops
against the mean arrival that the budget counts from.

Synthesis gave 164,484 instances (170,673 in run 003). The count check
reported it as the open item in ``signoff/pending``. ``signoff run --early``
on ``3_place.odb`` passed placement, sdc, constrained and exceptions (lock is
not applicable in a clean clone beside no lock folder). The floorplan check
crashed in this run on a script fault: it built the message for unplaced
pins even when there were none (``IndexError``). With the fix that is now
committed, the same database passes every item (utilization 46.1% of the
placeable 2.221 mm2, 277 pins on their edges, nine macros in their
orientations, 12,061 scan flops).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 004
   * - instances at synthesis
     - 170,673
     - 164,484
   * - setup WNS, slow, ideal clocks
     - +0.78 ns
     - +0.06 ns
   * - TNS
     - 0.00 ns
     - 0.00 ns
   * - hold WNS, fast
     - +0.04 ns
     - +0.04 ns
   * - design area with macros
     - 3,694,219 um2
     - 3,634,963 um2

No clock tree, global route or detailed route was run, so there is no
overflow or DRC figure.

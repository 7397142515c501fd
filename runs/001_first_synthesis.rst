First synthesis at full size
============================

The first hierarchical synthesis of the whole design (``make synth``,
``LANES`` = 2, RTL working copy before commit 315c8cf) mapped to 170,088
instances, nine of them SRAMs, against the planned 36,000 and the
specification's ceiling of 72,000::

    instances 170088 at LANES = 2, +372.5% against 36000
    standard-cell area 967767 um2, 43140 instances a lane
    count_cells: 170088 instances pass the specification's ceiling of 72000

The standard cells take 0.97 mm\ :sup:`2`, 1.04 mm\ :sup:`2` once the 11,551
flops are counted as scan flops, 2.6 times the plan's 0.40 mm\ :sup:`2`. Two
things add up. The RTL is larger than planned: the decoder has 31,000 cells,
each of the three radix-4 datapaths about 19,500 and the canceller 16,800.
The mapping then splits the logic finely: ABC's area script with ``-noabc``
and no adder map gives 57,900 ``nand2_1``, 21,500 ``nor2_1`` and 20,100
``inv_1``. A scratch synthesis of the same RTL with the stock speed script and
adder map (variant ``abcspeed``, not used further) gave 86,901 instances for
3 % less area, which is still above the ceiling.

The floorplan script read the unit areas from this report. Its first version
missed the scan growth of every module whose report line prints the area in
exponent form, and sized the core for 0.964 mm\ :sup:`2`. That was found on
run 002 and fixed there.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Instances
     - Cell area (mm\ :sup:`2`, no scan)
   * - ``ABC_AREA`` = 1, ``-noabc``, no adder map (the flow's setting)
     - 170,088
     - 0.968
   * - stock speed script with the adder map (scratch)
     - 86,901
     - 0.840

The RTL placed in runs 002 and 003 (a copy taken a few minutes later, still
before commit 315c8cf) maps to 170,673 instances and 0.970 mm\ :sup:`2`, which
is the figure in ``runs/instance_count.csv``. ``LANES`` stays at 2, the
nearest value to 36,000, and the size stays an open item.

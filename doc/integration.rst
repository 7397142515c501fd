===========================
Integrating Mushroom-AISRX
===========================

``aisrx`` is a hard block with nine SRAM macros, one flat level, delivered as
GDS, LEF, Liberty, netlist, SPEF and SDC. Its outline is fixed at RTL freeze.
The first synthesis gave a die of 2,602 by 1,866 um, and the block is
expected to shrink from there. It sits between the channelizer (west) and the payload's AXI4-Lite
interconnect and message sink (east). These notes list what the chip has to
provide and what it may do across the block. Ports and registers are in the
interface document, the design in the specification.

Clocks
------

``clk`` is the 76.8 MHz core clock. ``aclk`` is ``clk`` divided by 2 in the
chip, outside the block. Every rising edge of ``aclk`` must arrive at the
block's ``aclk`` port within 150 ps of a rising edge of ``clk`` at the ``clk``
port, early or late, at every corner. Which of two ``clk`` edges ``aclk`` rises
with does not matter, and the block uses no falling edge of ``aclk``. The
SRAMs and clock gates work on both edges of ``clk``, and the timing assumes a
50% duty cycle.

The SDC declares ``aclk`` as a clock generated from the ``clk`` port, divided
by 2, on its own port, so every path between the two is a timed single-cycle
path of 13.02 ns. The allowed skew is added to the inter-clock uncertainty,
0.55 ns for setup (0.40 + 0.15) and 0.20 ns for hold (0.05 + 0.15). A chip
that cannot hold the 150 ps needs a new timing run of the block, because the
handshakes between the two domains have no synchronizers.

Both clock ports are on the east edge. In scan shift the tester drives both
with the same 25 MHz clock in phase, with ``test_mode`` and ``scan_en`` high.
``test_mode`` must be tied low or held low by the chip's test controller in
normal operation.

Resets
------

``rst_n`` and ``aresetn`` may be asserted and released asynchronously, in
either order, together or alone. Each must stay low for at least the minimum
length in the specification (section Clocks and resets). The block's
synchronizers count clock edges, so both clocks must be running while a reset
is low. A reset applied with its clock stopped does nothing. After power-up
software writes the reference, configures the block and then sets
``CTRL.run``. The first hop follows once the ring has filled.

Channelizer
-----------

The channelizer sits across the die, beside the ADC interface, and the
block's channelizer pins are on its west edge. The channelizer's own flops
and the route across the die must fit in the channelizer budget of the
interface document, because the block uses the rest of the cycle. Software
must program ``GAIN_DELAY`` with the channelizer's gain delay in samples. The
reset value is only a placeholder, and a wrong value misstates every record's
level and leaves gain steps in the cancellation.

Power
-----

The block's power pins are its horizontal met5 straps, which run across the
full width of the core. Inside, met4 straps in the channels and met1 rails in
the rows connect to them, and the SRAM rings join them directly. The block
uses met1 to met4 for signals and met5 for nothing but these straps, because
the chip routes across the block on met5 between them. The LEF obstructs met1
to met4 over the whole block and met5 only under the straps.

The chip must join its supply to every strap at both the east and west ends.
The block's IR limit (specification, Power grid) is measured from those pins,
and the chip's own drop up to the pins comes on top of it, so the chip's
budget must leave room for both.

.. list-table:: Power for the chip's grid (estimates)
   :header-rows: 1
   :widths: 50 25 25

   * - Load
     - Power
     - Current at 1.60 V
   * - seven 512x32 SRAMs at 6 mW
     - 42 mW
     - 26 mA
   * - two 256x32 SRAMs at 4 mW
     - 8 mW
     - 5 mA
   * - logic at 76.8 MHz
     - 65 mW
     - 41 mA
   * - total
     - 115 mW
     - 72 mA

The SRAM figures rest on typical-only models. The logic figure is scaled
from the cell area of the first synthesis and stands until the sustained
workload run gives measured activity.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Edge
     - Ports
     - Count
   * - west
     - ``ch_strobe``, ``ch_i``, ``ch_q``, ``ch_gain``
     - 113
   * - east
     - ``s_axi_*``, ``irq``, ``msg_*``, ``clk``, ``aclk``, ``rst_n``,
       ``aresetn``
     - 146
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 18
   * - north
     - none
     - 0

Pin layers and positions along each edge are in the specification's physical
section. No signal pin is on met5. The block was timed with the input drive and
output load given in the interface document, and the chip must not drive its
inputs more weakly or load its outputs more heavily.

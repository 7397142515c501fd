Run 030: sidelobe starts, unsaturated location and a shorter decode, in a new layout
==================================================================================

Run 030 builds the block from an empty folder with the decoder's lattice
shifts and retry, the canceller's shared trial pass, unsaturated powers and
amplitude from the turned halves (02f8615). Thread counts are the Makefile's
(8 to placement, 12 from the tree on). Every timing figure is at the slow
corner (ss).

- ``make gds`` at commit 02f8615 from an empty folder (``/var/cache``), after
  four earlier starts of the same run that were stopped on timing in the new
  canceller logic (below). The run was stopped during the global-route
  stage's repair, on congestion, so nothing of it was routed or signed off.
  The layout of record stays run 029, of the RTL before this change.

What changed in the design
--------------------------

Three faults of the overlap mend of run 029 were mended together in the RTL,
the model and the specification.

Lanes' candidate on a sidelobe. For each hypothesis the lanes keep the lag
with the largest metric. The training repeats every 16 samples and looks like
the other start level 8 samples on, and the weaker burst's cross terms can
lift the stronger burst's sidelobe above its peak by 10 to 20%. The decoder
searched only 2 samples either way of the candidate, so the start flag failed
and the pass was spent. The decoder now tries the lattice sum of the best
offset again 8 and 16 samples either way and starts from the best of all, and
a decode whose start flag fails takes the next candidate once in the same
pass. Five taken candidates a stream are now remembered (two before), so a
retry never decodes a candidate that already failed in the hop.

Location on saturated estimates. The canceller compared the powers of trial
estimates saturated to +-8191 a component. Under a gain step inside a strong
burst the estimate is scaled up by up to 2^7, and the comparison then
followed the carrier phase. The powers are now taken from the 23-bit
estimates.

Decoder bound at three lanes. A decode with cancellation took 11,044 to
11,709 cycles, and twelve of them, one after another, set the three-lane hop.
The three trial correlations now share one pass: the main pipeline correlates
the decoder's start and two trial correlators beside it the samples before
and after. The fourth correlation, with the corrected step, is replaced by
turning each half of the best trial back by the correction at its middle
sample, which stayed within 0.25% of that correlation over 120 located
bursts of the model's overlap test.

.. list-table:: Before (3033130) and after (02f8615)
   :header-rows: 1
   :widths: 52 24 24

   * - Test
     - Before
     - After
   * - ``model/test_overlap.py``, in passes 1 and 2: carrier case (40),
       start case (40), sidelobe cases (3)
     - 39, 40, 0
     - 40, 40, 3
   * - same, random pairs at 6.5, 8 and 9 dB (300 each)
     - 297, 299, 299
     - 300, 300, 300
   * - bench ``sidelobe`` (``cancel`` run), records of 6
     - 0 (``CRC_FAILS`` 5)
     - 6
   * - bench ``edge`` (``lags`` run), records of 4
     - 0 (``CRC_FAILS`` 12)
     - 4
   * - bench ``saturate`` (``gain`` run), time stamps of 4 at 1,369
     - 0 (1,370, 1,368, 1,370, 1,368)
     - 4
   * - ``model/test_decoder.py``, saturated starts at 1,369 of 64
     - 21
     - 64
   * - bench ``history``, decode with cancellation against an empty decode
     - 10,993 cycles (limit now 8,000)
     - 7,527 cycles
   * - workload hop at two and at three lanes
     - 169,125 and 146,025 cycles
     - 165,660 and 113,741 cycles

The case ``cancel`` also gained a second burst on stream 2, so that the
second path of its first burst is dropped as a duplicate of an older entry
of the history than the latest.

Outside the tests, over 100 draws each of the model: pairs 12 and 15 dB apart
are all recorded in passes 1 and 2, pairs 5 dB apart in 94, and triples of
85 to 100, 30 to 40 and 14 to 18 give the first burst in 100, the second in 96
and the third in 87 (all three in 86). The interface promises pairs 6.5 to
15 dB apart and no triples.

The cost is area. Synthesis grew from 145,149 to 168,624 instances (+31.1%
on the plan's 128,640, under the ceiling of 257,000), the canceller from
16,374 to 25,491 cells and its two trial correlators 5,707 each.

Timing in the new logic
-----------------------

Four earlier starts of this run were stopped at placement, at the tree stage
or early in global routing, each on a path of the new canceller logic, and
each fix went into the next start:

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Start
     - Worst path
     - Fix
   * - 7d08919
     - placement -12.07 ns: the 23 by 23 bit square, the sum and the compare
       of the trial power in one cycle (``best_power``)
     - square, sum and amplitude operands registered (5ac06e9)
   * - 5ac06e9
     - placement -5.45 ns: the trial correlators multiplied the sine table's
       output in the cycle that produced it (``u_late/product_imag``)
     - correlator inputs registered (b3e622d)
   * - b3e622d
     - placement -0.50 ns on the square (``square_product``), tree stage
       -0.71 ns on the amplitude operand (``rotate_operand_held``)
     - square in two partial products, halves registered before the
       amplitude products (67c141a)
   * - 67c141a
     - placement -1.31 ns (``best_second_real``), tree stage -1.63 ns
       (``second_half_real``): the trial multiplexer fed a 36-bit
       subtraction that synthesis built as a ripple chain
     - second-half sums registered once after the pass (02f8615)

Stage by stage
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 030
     - Run 029
   * - Synthesized instances
     - 168,624 (+31.1% on 128,640; count_cells.py)
     - 145,149
   * - Utilization, synthesized cells with scan flops (``make check-floorplan``)
     - 40.1% of 2.827 mm2, 51.0% once placed and repaired
     - 34.9%
   * - Standard cells in channel A (floorplan report)
     - 391.1 k um2 of 1,077.3 k um2, 36.3%
     - 256.1 k um2, 23.8%
   * - Placed setup, hold (ideal clocks)
     - -0.429 ns, +0.049 ns
     - +0.461 ns, +0.059 ns
   * - Tree stage setup, hold
     - +0.190 ns, +0.050 ns
     - +0.272 ns, +0.050 ns
   * - Overflow of the global route
     - 18,456 gcells (met1 7,049, met2 4,896, met3 5,637, met4 874)
     - 437 gcells
   * - Setup at the start of the global-route repair
     - -5.034 ns, 908 endpoints
     - (stage end +0.052 ns)

Placement's worst path ran from ``u_capture/gain_delay`` through the start
gain of the record's exponent to ``u_msgout/slot_data`` (the path that was
worst at run 029's sign-off, +0.044 ns), and the tree stage met its margin
less 0.01 ns. Global routing then overflowed in 18,456 gcells. Of the nets
that the congestion report names, 45,916 belong to the canceller and 26,526
to the decoder, against 7,977 to the ring and 7,920 to the spectrum banks, and
the worst gcells lie in channel A's east half and around row M (x 1,250 to
2,250 um, y 750 to 1,750 um), between the ring banks and the decoder's east
region. The canceller grew from 16,374 to 36,905 cells with its
trial correlators, and its wide sums (36 bits each for three trials and their
halves and second halves) now cross channel A. The floorplan sizes its
regions from the unit areas of the first synthesis, so channel A took the
growth without more room for its wires.

The global-route stage's repair had reached -1.994 ns after 561 iterations,
still on 908 endpoints, when the run was stopped. Detailed routing was not
started on a global route with 18,456 gcells of overflow.

Not done: detailed routing, the ECO, the netlist simulations and the whole
sign-off of this RTL. The function checks of sign-off ran on 02f8615 beside
the flow: design, bench (16 of 16), coverage and mutants, which fails on its
control group (13 of 20 against 14; the survivors are listed in the test
plan) and passes its other group (27 of 30).

Next: the canceller's trial correlators and second-half sums can share the
main pipeline's multipliers over more cycles a sample, or the floorplan can
give the canceller room of its own next to the decoder; either needs a new
run from synthesis.

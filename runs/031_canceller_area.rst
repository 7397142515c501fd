Run 031: a smaller canceller and the decoder in channel A, against run 030's congestion
=======================================================================================

Run 030's global route overflowed in 18,137 gcells on its first pass (18,456
after the stage's reroutes). Run 031 looks for the cause at placement and
global routing, changes the RTL and the floorplan, and builds the result from
an empty folder up to and through the global-route stage. Thread counts are
the Makefile's (8 to placement, 12 from the tree on), and every timing figure
is at the slow corner (ss).

- Four trial starts, each from run 030's or run 031's synthesis and stopped
  at placement, the tree stage or the first global route, then ``make grt``
  at commit 3f5c1b6 from an empty folder (``/var/cache``). Three more trial
  starts on run 031's synthesis followed it (placer regions, and channel A
  at 440 and 480 um), with the changes made in a scratch copy of the tree.

Cause
-----

The die is full. Once placed and repaired, run 030's cells fill 1.488 mm2 of
the 2.510 mm2 that rows, keep-outs and blockages leave, about 59% in every
channel, and global routing used 60.1% of all met1 to met4 resources against
44.7% in run 029. The growth is the canceller's. The half-perimeter wire
length of the placed nets, summed by the unit that drives each net, rose from
4.87 to 6.17 m, and 0.78 m of that is the canceller's (0.50 m to 1.28 m, its
two trial correlators 0.31 m). The decoder, the lanes and the FFT grew by
0.20, 0.16 and 0.08 m without RTL changes, because they were spread wider.

A cone count of run 030's canceller (each gate's area given to the registers
that it feeds) showed the unsaturated trial power as the largest new item:
two partial-product multipliers of 23 by 11 and 23 by 13 bits with their
registers, 32,000 um2, next to the 31 by 10 bit amplitude multiplier, which
is idle while the powers are formed. The two trial correlators held 61,400
um2, though a trial sample comes at most every second cycle.

The placed decoder lay in three pieces around spectrum bank 1, in channel A,
channel B and the east pocket of row M. The macros block met1 to met4, so its
nets that crossed row M went over the bank. The congestion report gives 2,143
gcells there with a capacity of 0, and names the decoder's nets in them 1,415
times and the canceller's 117.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Start
     - Placement
     - Tree stage
     - First global route
   * - run 030 (02f8615, for reference)
     - -0.429 ns
     - +0.190 ns
     - 18,137 gcells, 60.1% used
   * - ``GPL_KEEP_OVERFLOW`` = 0, the timing-driven placer's buffers dropped
     - -12.594 ns
     - stopped in repair at -7.1 ns
     - not run
   * - ``GPL_ROUTABILITY_DRIVEN`` = 1
     - -8.900 ns
     - stopped in repair at -7.6 ns
     - not run
   * - decoder counted with channel A (floorplan only)
     - +0.112 ns
     - +0.192 ns
     - 15,998 gcells, 61.6% used
   * - one shared trial correlator (7a3873c)
     - +0.071 ns
     - +0.203 ns
     - 14,839 gcells, 58.6% used
   * - run 031: shared correlator, squares on the amplitude multiplier,
       decoder in channel A (3f5c1b6)
     - -0.091 ns
     - +0.186 ns
     - 6,624 gcells, 57.8% used

Without the placer's own buffers, repair after placement inserted 23,072
buffers in 12,315 nets, and the placed cells covered 1.513 mm2, no less than
before. Its worst path ran from the core reset through a chain of buffers
to ``u_canceller/result_data``, about 50 of them. The routability mode could not reach its
target (weighted congestion 1.63, then 1.35), raised the target density to
0.88 and drew the decoder's carry chains apart, with more than a dozen wire buffers in
a row on ``u_decoder/auto_imag``. Both were stopped and left out.

What changed
------------

- The trial correlator takes the early start's sample in the cycle that the
  sample enters and the late start's in the next, with one datapath and two
  pairs of sums (35,635 um2 against 61,446).
- The trial powers take the amplitude multiplier, each square in three slices
  of the multiplier. The canceller itself shrank from 164,221 to 143,162 um2.
  A decode with cancellation takes 12 cycles more (7,539 over an empty decode
  in the ``history`` run), the workload hop is 165,672 cycles at two lanes and
  113,754 at three.
- The floorplan counts the decoder with channel A, which grows from 321 to
  405 um and channel B shrinks from 337 to 253 um.

The records of every bench case are unchanged. Synthesis gives 159,258
instances (168,624 in run 030) and a utilization of 38.1%.

A new bench case ``moved`` (in the ``gain`` run) has a lone burst on each
stream that starts between two samples, where the canceller's earlier trial
start fits better than the decoder's. No case reached a location that moves
the start before, and the mutant that swaps the early and late sums in the
shared correlator survived every run. With the case the mutant fails on all
four records (time stamps 202 for 200).

Global route
------------

The first route of the stage (after the clock branch balance) ends::

    met1            459953        303894           66.07%             4 /  1 / 2253
    met2            498277        326308           65.49%             1 /  6 / 1542
    met3            533289        309081           57.96%             4 /  1 / 2579
    met4            337589        118090           34.98%             1 /  2 / 250
    Total          1829108       1057373           57.81%            10 / 10 / 6624

and the stage's second route 7,111. The overflow now lies in a band from x =
1,000 to 1,500 um, over spectrum bank 0 and in channel A above it, where the
canceller's and the decoder's horizontal wires meet lane 0's and the capture
unit's wires that cross row M. A cluster of lane 0's metric sums (8,100 um2)
sits in channel A at x = 1,100 um, so its nets cross spectrum bank 0.

The stage's setup repair reached -1.808 ns on 390 endpoints in its 600
moves. Antenna repair then inserted 3,529 diodes in five rounds and left 11
violations, and the stage ended at::

    [INFO FLW-0962] grt: setup WNS -2.504 ns, TNS -60.783 ns, hold WNS -0.623 ns

with the worst endpoints on ``u_msgout/slot_data``, the record's exponent
path that was also worst in runs 029 and 030. It starts at the decoder's
``cancel_time``, looks up the gain slot and reaches the message output in the
east region through five wire buffers, because with the decoder in channel A
the record crosses row M.

Two trial starts on run 031's synthesis raised channel A's minimum height.
With at least 480 um (channel A 481.44 um, channel B 176.80 um) the start
placed at +0.391 ns and met the tree stage at +0.108 ns, and its first global
route overflowed in 11,832 gcells (59.2% used). Channel A was nearly clean,
and the overflow moved into channel B over the lanes, between x = 1,300 and
2,200 um. With at least 440 um (440.64 and 217.60 um) the start placed at
+0.090 ns, met the tree stage at +0.194 ns and overflowed in 6,078 gcells
(58.0% used), against 6,624 at 405 um. Channel A then still overflows where
the canceller and the decoder meet, at x = 1,100 to 1,400 um, and channel B
over the lanes. Height traded between the channels gains little, so the
floorplan was left as in run 031.

A later trial start kept the canceller to the west end of channel A and the
decoder to its east end and the north-east pocket, as inclusive regions of
the placer. Global placement stopped on it::

    [INFO GPL-0017] Fixed instances area:       429064.006 um^2
    [ERROR GPL-0301] Utilization 255.341 % exceeds 100%.

since the placer counts the same 429,064 um2 of fixed instances in every
region, more than the canceller's region holds, and it was left out.

Not done: detailed routing, which was not started on a route that overflows
and misses setup by 2.5 ns, the ECO and the whole sign-off. Run 029 stays the
layout of record.

Next: global routing has to lose about another 5 points of resource use.
The canceller still holds three second-half sums with their subtractors
where only the best trial's is used, and three start-gain lookups. The
floorplan puts the canceller and the decoder side by side in channel A, and
the overflow lies where they meet. The record path from the decoder to the
message output needs a register, or the message output a place next to the
decoder.

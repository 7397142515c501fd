# Mushroom-AISRX

`aisrx` is the long-range AIS burst receiver (message 27, channels 75 and 76) of the payload ASIC. It takes four
complex streams from the channelizer at 38.4 kS/s, keeps the last 1,024 samples of each in a ring, and once per hop
of 128 samples searches a 256-sample block of every stream over 27 Doppler hypotheses with a 256-point FFT and two
correlation lanes. Each detection is demodulated, checked by CRC-16, sent as a record on a 32-bit valid/ready stream
and subtracted from the ring, and the block is searched again, up to three passes. Configuration, the reference
spectra and the counters sit behind an AXI4-Lite slave. The block is one flat level on sky130hd at 76.8 MHz with nine
SRAM macros, built with OpenROAD-flow-scripts.

![aisrx after the ECO (run 035, the RTL at 59e4c4a): metal 1 to 5 of the GDS, ring banks in the top row, ring bank 0 and the spectrum banks in the middle row, the reference bank and the two lane scratch banks in the bottom row over the south channel, logic in the channels](doc/img/aisrx_route.png)

The picture is run 035's GDS, drawn by `scripts/layout_gds_png.py` (`make picture`) with the kit's layer colours,
metal and vias only.

**Status: not signed off.** The RTL at ee2dd2f adds to the RTL at 59e4c4a a refinement of the canceller's
amplitude estimate, which fits each half's residual power so that a weaker burst under the one being cancelled no
longer pulls it; every overlapping pair that the interface promises is now recorded in passes 1 and 2 in the
model's overlap test, but for one listed draw whose stronger burst the decoder fails in pass 1. The RTL passes the
sign-off function checks except mutants, whose control group catches 13 of 20 against 14 (open). Its layout (run
037) stopped at global routing with 9,654 gcells of overflow in channel A, where the refinement's cells are; see
Layout in progress. The last finished layout is run
035, of the RTL at 59e4c4a (`runs/035_eco_close.rst`, flow at 9046a29): after the ECO, setup +0.053 ns at ss and
hold +0.052 ns at ff on the kit's extraction, 0 routing and antenna violations, and a whole sign-off in both modes
that passed timing at every corner, DRC, LVS, antenna, grid, gate-level bench, clocks and power, and left open
electrical, mutants, and equiv and rtl, whose misses the tool's own time limit causes (`signoff/pending`, rows
starting `tool:`). Release 1.0 (tag `v1.0`, run 015) is not signed off either.

### Layout in progress

Run 037 took the RTL and flow at ee2dd2f from an empty folder (`runs/037_refine_layout.rst`). Its synthesis has
192,941 instances (+22% on run 035) and setup +2.845 ns on ideal clocks, below the stage margin of 3.15 ns, in the
decoder's CORDIC. Placement ended at -0.039 ns on the same path (the canceller's worst +0.43 ns) and the tree stage
at +0.180 ns. The first global route overflowed 9,654 gcells at 57.5% of met1 to met4 used (115 at 44.4% in run
035), most in the middle of channel A on the canceller's nets, and the run was stopped there. The canceller with
its trial correlator and CORDIC takes 391,000 um2 of synthesized area against 173,000 before the refinement, so
channel A's cells grew from 552,614 to 788,098 um2. That hardware is to be made smaller, or given more room,
before the next layout. Run 036, of the RTL at 5efec5d, was stopped in placement because its synthesis missed the
stage margin by 3.2 ns in the canceller (`runs/036_refine_synthesis.rst`). The last finished layout remains run
035 of the RTL at 59e4c4a.

## Targets and results

The function rows are the RTL at ee2dd2f (its bench, model and synthesis, the latter from run 037). The layout
rows are run 035's, of the RTL at 59e4c4a (flow at 9046a29), except the rows that name run 029 (the RTL at
c95f222). Figures on the SRAMs' typical-only models are estimates.

| Target (specification) | Limit | Figure | Where measured |
|---|---|---|---|
| Worst hop, all 324 jobs (`FIGURE hop_cycles`) | at most 230,000 cycles | 165,666 cycles at ee2dd2f (budget bound 211,040); 113,754 at three lanes at 59e4c4a | sign-off bench |
| Overlapping pairs 6.5 to 15 dB apart, both recorded | every pair | in passes 1 and 2: 40 of 40, 40 of 40, 3 of 3 sidelobe cases, the timing case, the 6 residue pairs, 5,999 of 6,000 random pairs (400 a level at 6.5, 8, 9, 12 and 15 dB from three seed bases; one listed miss, open) and 300 of 300 margin pairs (15, 9 and 6.5 dB); bench `pairs` 8 of 8, `sidelobe` 6 of 6, `timing` 2 of 2, `residue`, `residue9` and `residue6` 6 of 6 each | `model/test_overlap.py`, bench |
| Bench on the RTL | all pass | 16 of 16 items at ee2dd2f | sign-off bench |
| Coverage, lines and branches | 90% each | lines 99.28%, branches 98.51% at ee2dd2f | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 13 of 20 in control (65%, open) at ee2dd2f | sign-off mutants |
| Synthesized instances | planned 128,640, ceiling 257,000 | 192,941 at `LANES` = 2 (+50.0%), run 037 (ee2dd2f); 157,883 in run 035 | `count_cells.py`, sign-off size |
| Starting utilization | 46% of the placeable core | 46.3% at ee2dd2f, run 037 (56.0% once placed and repaired); 38.0% at 59e4c4a | `check_floorplan.py` |
| Die area (goal) | at most 5,424,578 um2 | 5,424,578 um2 (2,750.80 x 1,972.00 um) | floorplan |
| Supply connectivity after the grid | no open | 651,598 supply pins on VDD and VSS, both grids in one piece | `make check-power` |
| Placed setup WNS, ideal clocks (stage margin) | +0.35 ns | +0.338 ns, hold +0.043 ns (below the margin) | placement |
| Setup after the clock tree, placement RC (stage margin) | +0.20 ns | +0.165 ns, hold +0.049 ns (below the margin) | tree stage |
| `clk` insertion and skew at the tree stage, ss | port registers within 0.5 ns of the mean | run 029: mean 4.286 ns, 3.938 to 4.542 ns | tree report |
| Global routing | no overflow | 149 gcells after the stage's route, 44.5% of met1 to met4 used (listed) | global route |
| Setup at global routing (stage margin) | +0.05 ns | +0.075 ns, hold +0.051 ns | global route |
| Global-route against routed slack on the kit's extraction, 500 worst endpoints | 90% within 0.4 ns | run 029: 500 of 500, median -0.022 ns; not yet run on run 035 | `make correlation` |
| Stage margins on the kit's extraction | no stage below its margin, none less its margin above the routed WNS | run 029: fail: no stage below its margin; synthesis, placement and the tree less their margins +0.110, +0.111 and +0.072 ns, above the routed +0.044 ns; not yet run on run 035, where placement and the tree end below their margins | `make margins` |
| Detailed routing | no violation | 0 violations (1 h 18 min) and one antenna round | detailed route |
| Routed setup and hold, kit's extraction | 0 or better | -0.254 ns at ss and -0.040 ns at ff before the ECO; -0.128 and -0.041 ns after its design round, -0.000 and +0.052 ns after its timing round, +0.053 and +0.052 ns after its closing round | ECO |
| Routed setup and hold, sign-off | 0 or better | 36 of 36 slack items pass: func setup +0.053 ns at ss, hold +0.052 ns at ff; shift setup +7.205 ns at ss, hold +0.052 ns at ff | sign-off slack |
| Clock tree at sign-off | port registers near the mean; clock pin slew at typical at most 150 ps | all items pass: `clk` port skew 0.159 ns at ss (mean 5.936 ns), clock pin slew 119.45 ps at tt | sign-off clocks |
| Design rules, sign-off electrical | 0.5 ns slew, pin capacitance limits | 11 slew pins at ss, none at tt and ff; `dout0[2]` of ring bank 0 at 33.28 fF against 27.56 fF (open) | sign-off electrical |
| GDS, full sign-off in both modes | SIGNOFF PASS | not signed off: electrical, mutants, equiv and rtl open (see Status) | `signoff run signoff/aisrx.toml` |
| Macro area | at least 2,373,000 um2 | 2,373,194 um2 | LEF sizes, nine macros |
| Static IR drop a rail | at most 3% | estimate 0.334% (6.01 mV) on VDD, 0.331% on VSS | sign-off ir |
| Power on the workload | reported | estimate 160.95 mW at tt (83.75 mW of it in the macros) | sign-off power |
| Hand-off views | checks pass | not built from run 035; release 1.0's views are run 015's | `make views-check` |

## What is closed and what is open

Closed:
- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the design review table
  (`doc/design_review.rst`), the integration notes for the chip team (`doc/integration.rst`) and the flow package
  for the next blocks (`doc/flow_package.rst`).
- A bit-exact fixed-point model (`model/`), its tests and the test cases it generates (`tests/cases/`).
- The whole RTL at full size with all nine macros and the self-checking testbench (`tb/aisrx_tb.sv`). The decoder
  resolves the whole cycles of its carrier refinement from turns over 64 and 256 samples, so a weaker burst
  overlapping the training no longer sends the stronger one's step a turn off (the bench's `cancel` test runs the
  `overlap` case). The lanes assert the job bound of 1,220 cycles derived from the arbitration, and the bench's
  `lanes` run carries a lane started while another's job ends.
- Overlapping pairs on one stream, 6.5 to 15 dB and at least 1,800 Hz apart: the stronger is recorded in pass 1
  and the weaker in pass 2 (interface, Passes). The decoder corrects its coarse carrier from the two halves of the
  lattice correlation, tries the lattice 8 and 16 samples either way of its best offset, where a sidelobe of the
  training can put the lanes' lag, takes the timing from the whole preamble waveform, decodes the next candidate
  once in the same pass when a start flag fails, and demodulates a frame that fails after its start flag once more
  from the runner-up timing offset. The canceller locates each burst's start (one sample either side,
  three correlations in one pass, powers compared unsaturated) and carrier from its best correlation over samples
  96 to 607, leaving out the training sequence, whose spectral lines fall on those of another burst's training at
  multiples of 2,400 Hz. Before the carrier correction it refines each half of that correlation by a
  least-squares fit of the residual power's swing, which removes the pull of a second burst of constant envelope
  (specification, Decoder and canceller). `model/test_overlap.py` records both bursts in passes 1 and 2 in 40 of
  40 draws of the carrier case and of the start case, in the three sidelobe cases, in the timing case, in the six
  residue pairs (15, 9 and 6.5 dB), in 5,999 of 6,000 random pairs (400 a level at 6.5, 8, 9, 12 and 15 dB from
  three seed bases; the miss is listed under Open) and in 300 of 300 margin pairs with `THRESHOLD` at 0.9 of the
  weaker burst's metric alone. The bench's `cancel`, `lags` and `gain` runs carry the `pairs`, `sidelobe`,
  `timing`, `residue`, `residue9`, `residue6`, `edge` and `saturate` cases, each of which the RTL before its
  change failed (`residue9` and `residue6`: 2 of 6 records at 59e4c4a), and the `moved` case, in which the
  location moves the decoder's start back by a sample on three of its four streams (one listed miss). At three
  lanes the lanes, not the decoder, bound
  the hop: 113,754 cycles against 165,674 at two at 59e4c4a (specification, Hop and cycle budget).
- Strobes 64 cycles apart: the ring drops every half of a canceller write that falls on a slot the capture has
  rewritten since the hop's boundary (specification, The searched block in the ring). The bench's `lags` run plays
  the `fast` case at 64-cycle strobes, in which weak bursts that share ring slots with a strong burst cancelled by
  the hop before are recorded in pass 1 of their own hop, as the RTL before the change did not.
- Synthesis keeps every register of the RTL apart and under its RTL name; sign-off's structure, equiv and rtl
  checks pass on run 029 (rtl with 739 of 39,958 compare points resting on 20,000 random cycles rather than a
  proof).
- Scan: eight chains stitched by location after global placement, with one lockup latch where chain 7 passes to the
  `aclk` flops. The shift mode times `scan_en` against half the test clock. The scan flush and the four-state
  netlist simulations pass on run 035's final netlist (8 chains, 14,202 flops; 600 `clk` cycles free of X and Z).
- Floorplan: the scratch banks face their write side to the lanes and their read data to a south channel, with a
  band of fixed buffers beside each read data pin; the grid step connects those do-not-touch buffers to the
  supplies, which `make check-power` checks in CI.
- Clock trees: gate clones and leaf buffers over clusters, a tree on the two ports with every domain at the same
  depth, the branches balanced on the first global route. Sign-off's clocks check passes on run 029.
- Wire RC fitted to the kit's extraction of run 027 (`flow/rc_fitted.tcl`, `flow/rc_grt.tcl`,
  `flow/rc_grt_pins.tcl`), used at every stage from global routing on in run 029, where the slack correlation
  passes with 500 of 500 endpoints and the global-route stage reads the route within 0.4 ns.
- The ECO on the routed database in a design round, a timing round and a closing round that repeats the timing
  repair where a slack is still negative, each routed and extracted with the kit's rules: on run 035 it took setup
  from -0.254 to +0.053 ns at ss and hold at ff from -0.040 to +0.052 ns, with no routing or antenna violation
  added.
- Timing at sign-off on run 035: all 36 slack items pass in both modes at every corner (func setup +0.053 ns at
  ss, hold +0.052 ns at ff).
- Detailed routing to 0 violations; sign-off's routing, antenna, DRC, LVS, grid and IR checks pass on run 029.
- The thread count of every stage is pinned in the Makefile (8 to placement, 12 from the tree on).

Open (each with a row in `signoff/pending`, but the listed test misses):
- Equivalence in a whole sign-off run (rows starting `tool:`). Run 035's whole run failed equiv and rtl at the
  four clock-gate copies that `flow/cts_pre.tcl` gives the lane scratch SRAMs' `clk0` and `clk1`: 4 of 527 macro
  inputs differ, and rtl finds 18 of 14,238 registers' next states different through them. The same checks pass
  alone on the same database (equiv in 233 to 249 s, three runs; rtl in 28 min). signoff runs every check as a
  thread of one process, and its match of registers by behaviour, the only way to pair a copy, gives up after a
  fixed 30 minutes of wall time, which the whole run's equiv (6,124 s) and rtl (5,535 s) exceeded. `make
  gate-copies` (`scripts/check_gate_copies.py`) stands in: every copy reaches its gate's enable, test enable and
  clock through buffers only (2,224 copies of 5 gates on run 035).
- Random pair 234 at 6.5 dB of the overlap test's third seed base: the decoder fails the stronger burst in pass 1,
  from the lanes' best candidate and from the candidate retry, so both bursts are recorded one pass late. Nothing
  is cancelled before that decode. The test lists it and fails if it passes.
- Case `moved`: the burst of stream 3, which starts at 200.4691, 0.03 samples short of the midpoint, is stamped 201
  since the estimate leaves out the training (200 before); streams 0 to 2 are stamped 200. `model/test_receiver.py`
  lists it as a miss and fails if it is stamped 200 again.
- Control mutants: 13 of 20 caught, one under the bar of 14. Five of the survivors cannot change an output, one in
  the detector's `previous_level` changes none while decisions come 8 cycles apart, as they do in every bench run,
  and the seventh changes only the order of lane jobs at a moment that no bench case reaches (specification,
  Verification, Not covered). The other group passes with 26 of 30 at ee2dd2f.
- Electrical. On run 035 after the ECO, 11 pins are over the 0.5 ns slew limit at ss in both modes, none at tt
  and ff: 5 on the clock tree's upper levels, which the ECO does not edit (worst the root's `clkbuf_0_clk/A`,
  0.617 ns), and 6 data pins up to 0.529 ns. One SRAM read data pin, `dout0[2]` of ring bank 0, is over its
  capacitance limit of 27.56 fF (33.28 fF at ss); the ECO's design round took the pins over from 2 to 1.
- The ECO's design round has no second pass for a pin that its reroute leaves over a limit.
- Stage margins (`flow/margins.tcl`: 3.15, 0.35, 0.20 and 0.05 ns, derived from run 010 on the flow's own
  extraction). On run 029, measured on the kit's extraction, no stage ends below its margin, but synthesis,
  placement and the tree, each less its margin, are 0.066, 0.067 and 0.028 ns above the routed +0.044 ns. They are
  to be derived again from a run on the fitted RC, which run 029 now is.
- Global routing still overflows: 437 gcells on run 029, most over the spectrum banks' north edge, which detailed
  routing cleared, 4,848 on run 033 (the RTL at 1104bc6) and 149 on run 034.

Weaknesses found and left as they are:
- With strobes far faster than nominal, a burst that starts up to 19 samples before its block is decoded from the
  newer samples that have taken its first slots (interface, Channelizer port). In the `fast` case, one such burst
  gets no record and three get a level 1 to 3% low, and the bench leaves that hop's records unchecked.
- A last decode that needs both retries takes about 13,400 cycles, so the hop budget's bound is 211,040 cycles, and
  twelve such decodes at three lanes would take about 160,800 cycles, above the lanes' bound of 145,160. No bench
  case meets either.
- Mutant 4 of sign-off's general group at ee2dd2f survives: bit 0 of the trial correlator's square of the
  imaginary part held at 0, which moves the outer trials' power moments by at most one LSB a sample. No bench case
  has an outer trial win with the refinement applied, and the unit bench, which does not run under sign-off's
  mutants, has none either; the group passes with 26 of 30.
- Three bursts on one stream (70, 34 and 18) are all recorded in 37 of 40 draws of the overlap test, and triples
  of 85 to 100, 30 to 40 and 14 to 18 in 86 of 100 draws of the model; the interface does not promise them.
- In run 029 the global-route stage ended with one scan path 0.215 ns short of hold at ff, whose capture clock runs
  through a last-level net of 0.68 pF; the ECO mended it.

## RTL freeze and outline

The RTL is frozen at commit 8cae3dd. Later RTL changes need a reason from a report, a review or a failing test.
The outline was sized from the cell area measured in run 005 after the clock tree (1.299 mm2 of standard cells,
with the tree and repair buffers), at 46% of the placeable area and 1.4:1, by `scripts/outline.py`:

| Quantity | Value |
|---|---|
| core | 2,730.56 x 1,950.24 um |
| die | 2,750.80 x 1,972.00 um |
| `die_area_um2` | 5,424,578 |

By the plan's definition of utilization (synthesized cells with scan flops over the core less macros and
keep-outs) the freeze netlist filled 36.2% of this outline, not 46%, and the synthesis that goes to sign-off
fills 34.9% (run 029) and that of the RTL at 59e4c4a 38.0% (run 034). The canceller's refinement brings the
RTL at ee2dd2f to 46.3% (run 037), within the floorplan check's 0.5 points of the target, so the starting
utilization is met by that RTL; the outline itself was not changed. `doc/plan.rst` (Floorplan, RTL freeze) gives
the derivation.

## Tools

The project needs, on the PATH: the `signoff` command (the project's sign-off; only SIGNOFF PASS signs off),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), KLayout for the GDS, Verilator,
Icarus Verilog, Python 3 with NumPy, and the sky130A PDK with its SRAM macros in `$PDK_ROOT`.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's function checks (`signoff run signoff/aisrx.toml --only lock,design,bench,coverage,mutants`),
the model tests and unit benches, and the flow through placement with the instance count, the floorplan check,
the supply check on the floorplan's grid (`make check-power`), `signoff run --early` on the placed database, the scan flush on the placed netlist and the four-state run on the
synthesized one.

`make signoff` builds from a clean checkout to GDS and runs the whole sign-off (`signoff run signoff/aisrx.toml`,
both modes, every corner) with the scan flush and four-state runs on the final netlist, the clock-gate copy check
(`make gate-copies`, which stands in for equiv and rtl at those copies), the stage-margin check and the
slack correlation on the kit's extraction of the final database, the clock report and the hand-off views with their
checks. `make signoff RECORD=1` also passes `--record`, which writes the run's figures to `runs/signoff.csv`. Run 029's
stages from synthesis to GDS took 3 h 13 min at the pinned thread counts, with a CI run beside its detailed routing
and one restart of the ECO by hand (its record gives each stage), and its whole sign-off took 56 min with nothing beside it. Detailed routing is followed by the ECO stage, in a design round, a timing round and a closing round that repeats the timing repair where a slack is still negative (`make eco`). `make fit-rc
RUN=NNN` fits the wire RC to the kit's extraction of a routed run and writes candidate files to `build/rc_fit`.
`make picture` draws the README's layout picture from the GDS. Other targets: `make synth`, `make floorplan`, `make
place`, `make cts`, `make grt`, `make eco`, `make route`, `make final`, `make gds`, `make routed-timing`, `make
margins`, `make correlation`, `make views`, `make views-check`, `make count`, `make check-floorplan`, `make
check-power`, `make early`, `make bench`, `make model-test`, `make unit`. `python3 model/make_cases.py` regenerates the
test cases.

Layout figures in this file come from run 035 (RTL at 59e4c4a, flow and whole sign-off at 9046a29), and figures of the RTL from commit ee2dd2f, unless another run or commit is named; `runs/runs.csv` and the run records give every run's commit.

## Release

Release 1.0 is the commit tagged `v1.0`, which records run 015 (`make all signoff` at commit f0d1ee6). It is **not
signed off**: run 015's sign-off left its electrical and slack checks open, so `signoff run signoff/aisrx.toml
--release`, which allows nothing open, was not run. The views of release 1.0 are those that `make views` builds
from run 015's routed database; their figures in `doc/integration.rst` are marked with the run they come from.

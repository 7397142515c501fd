# Mushroom-AISRX

`aisrx` is the long-range AIS burst receiver (message 27, channels 75 and 76) of the payload ASIC. It takes four
complex streams from the channelizer at 38.4 kS/s, keeps the last 1,024 samples of each in a ring, and once per hop
of 128 samples searches a 256-sample block of every stream over 27 Doppler hypotheses with a 256-point FFT and two
correlation lanes. Each detection is demodulated, checked by CRC-16, sent as a record on a 32-bit valid/ready stream
and subtracted from the ring, and the block is searched again, up to three passes. Configuration, the reference
spectra and the counters sit behind an AXI4-Lite slave. The block is one flat level on sky130hd at 76.8 MHz with nine
SRAM macros, built with OpenROAD-flow-scripts.

![aisrx after the ECO (run 027): metal 1 to 5 of the GDS, ring banks in the top row, ring bank 0 and the spectrum banks in the middle row, the reference bank and the two lane scratch banks in the bottom row over the south channel, logic in the channels](doc/img/aisrx_route.png)

The picture is run 027's GDS, drawn by `scripts/layout_gds_png.py` (`make picture`) with the kit's layer colours,
metal and vias only.

**Status: not signed off.** Run 027 (`runs/027_028_carrier_kit_rc.rst`) is the latest layout: the whole flow from
an empty build folder at commit 4caed2b, with one step taken by hand in its ECO, and the whole sign-off at commit
fb31784. Its verdict is `SIGNOFF FAIL aisrx (not signed off): 25 passed; failed: equiv, rtl; open: electrical; not
applicable: lock, frozen, rebuilt, levels, faults, record`. Timing is met at every corner in both modes (func setup
+0.0037 ns at ss), and DRC, LVS, antenna, grid, IR drop, clocks, the bench on the gate netlist, coverage and mutants
pass. Equiv left 12 registers of the message output undecided within its time limit; run again alone on the same
netlist it passed every item (110 s). Rtl failed on the same two registers and four scratch-bank clock pins as in
run 018's whole sign-off, and run again alone it passed 7 of 7 items (at fb31784 and at 4caed2b); why the two
differ is not traced. Both now have pending rows. Beyond them, what is open is electrical: 73 pins over the slew limit at ss and 7 at tt, most on seven last-level clock nets, and
one spectrum-bank read data pin 2 fF over its capacitance limit. The stage margins fail on run 027. Release 1.0
(tag `v1.0`, run 015) is not signed off either.

The commits after 4caed2b up to fb31784 change the lane's job-length check (which synthesis removes), the
testbench, the fitted RC, documents, records and the pending list. Sign-off at fb31784 judged run 027's netlist
against that RTL and bench. Run 028 routes run 027's tree again with the RC fitted to
run 027's route. Only sign-off's timing group ran on it: func setup -0.051 ns at ss on 10 endpoints, 67 slew pins at
ss, no capacitance pin. Its global-route stage read the route within 0.19 ns (0.41 ns on run 027).

## Targets and results

Figures are run 027's unless named. Figures on the SRAMs' typical-only models are estimates.

| Target (specification) | Limit | Run 027 | Where measured |
|---|---|---|---|
| Worst hop, all 324 jobs (`FIGURE hop_cycles`) | at most 230,000 cycles | 164,751 cycles | sign-off bench |
| Bench on the RTL | all pass | 16 of 16 items | sign-off bench |
| Coverage, lines and branches | 90% each | lines 98.96%, branches 97.72% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 18 of 20 in control | sign-off mutants |
| Synthesized instances | planned 128,640, ceiling 257,000 | 131,811 at `LANES` = 2 (+2.5%) | `count_cells.py`, sign-off size |
| Starting utilization | 46% of the placeable core | 31.9% (listed miss, see RTL freeze and outline) | `check_floorplan.py` |
| Die area (goal) | at most 5,424,578 um2 | 5,424,578 um2 (2,750.80 x 1,972.00 um) | floorplan |
| Supply connectivity after the grid | no open | 598,246 supply pins on VDD and VSS, both grids in one piece | `make check-power` |
| Placed setup WNS, ideal clocks (stage margin) | +0.35 ns | +0.243 ns, hold +0.056 ns (miss) | placement |
| Setup after the clock tree, placement RC (stage margin) | +0.20 ns | +0.137 ns, hold +0.054 ns (miss) | tree stage |
| `clk` insertion and skew at the tree stage, ss | port registers within 0.5 ns of the mean | mean 4.245 ns, 3.932 to 4.569 ns | tree report |
| Global routing | no overflow | 408 gcells (listed) | global route |
| Setup at global routing (stage margin) | +0.05 ns | -0.084 ns, hold -0.039 ns (miss) | global route |
| Global-route against routed slack on the kit's extraction, 500 worst endpoints | 90% within 0.4 ns | 494 of 500 (98.8%), median -0.126 ns | `make correlation` |
| Stage margins on the kit's extraction | no stage below its margin, none less its margin above the routed WNS | fail: placement, tree and global routing below their margins; synthesis less its margin +0.085 ns above the routed +0.004 ns | `make margins` |
| Detailed routing | no violation | 0 violations (1,984 s) and three antenna rounds | detailed route |
| Routed setup and hold, kit's extraction | 0 or better | -0.491 ns and -0.032 ns at ff before the ECO; +0.004 ns and +0.035 ns at ff after | ECO |
| Routed setup and hold, sign-off | 0 or better | every slack item passes: func setup +0.0037 ns at ss, hold +0.024 ns at ff; shift met | sign-off slack |
| Clock tree at sign-off | port registers near the mean; clock pin slew at typical at most 150 ps | 16 of 16 items pass | sign-off clocks |
| Design rules, sign-off electrical | 0.5 ns slew, pin capacitance limits | 73 slew pins at ss, 7 at tt; one `dout1` pin at 29.58 fF against 27.56 fF (open) | sign-off electrical |
| GDS, full sign-off in both modes | SIGNOFF PASS | SIGNOFF FAIL: 25 passed; failed equiv (undecided in time, passes alone) and rtl; open electrical | `signoff run signoff/aisrx.toml` |
| Macro area | at least 2,373,000 um2 | 2,373,194 um2 | LEF sizes, nine macros |
| Static IR drop a rail | at most 3% | estimate 0.34% (6.07 mV) on VSS, 0.33% on VDD | sign-off ir |
| Power on the workload | reported | estimate 158.16 mW at tt (83.78 mW of it in the macros) | sign-off power |
| Hand-off views | checks pass | not built from run 027; release 1.0's views are run 015's | `make views-check` |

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
- Overlapping pairs 6.5 to 9 dB apart. The decoder corrects its coarse carrier from the two halves of the lattice
  correlation, takes the timing from the whole preamble waveform, and the canceller locates each burst's start
  (one sample either side) and carrier before it subtracts it; records carry the located start and Doppler.
  `model/test_overlap.py` records both bursts in 40 of 40 draws of the carrier case and of the start case and in
  60 of 60 random pairs at 6.5, 8 and 9 dB (0, 28, 31, 52 and 55 before), and the bench's `cancel` run carries the
  `pairs` case, in which the RTL before the change recorded none of the eight bursts. A decode with cancellation
  now takes 11,100 to 11,600 cycles in the workload case (8,000 to 8,500 before), so the hop budget's tail grows to 13,000 cycles and the worst hop to 210,640 against the limit of
  230,000 (specification, Hop and cycle budget).
- Synthesis keeps every register of the RTL apart and under its RTL name; sign-off's structure check passes on
  run 027, and equiv passes on it when run alone (see Open).
- Scan: eight chains stitched by location after global placement, with one lockup latch where chain 7 passes to the
  `aclk` flops. The shift mode times `scan_en` against half the test clock. The scan flush and the four-state
  netlist simulations pass on run 027's final netlist.
- Floorplan: the scratch banks face their write side to the lanes and their read data to a south channel, with a
  band of fixed buffers beside each read data pin; the grid step now connects those do-not-touch buffers to the
  supplies, which `make check-power` checks in CI.
- Clock trees: gate clones and leaf buffers over clusters, a tree on the two ports with every domain at the same
  depth, the branches balanced on the first global route. Sign-off's clocks check passes on run 027.
- Wire RC fitted to the kit's extraction of run 027 (`flow/rc_fitted.tcl`, `flow/rc_grt.tcl`,
  `flow/rc_grt_pins.tcl`). The slack correlation passes on run 027, measured on the kit's extraction (with run
  010's RC, which run 027 used at global routing).
- The ECO on the routed database in a design round and a timing round, each routed and extracted with the kit's
  rules: on run 027 it took setup from -0.491 to +0.004 ns and hold at ff from -0.032 to +0.035 ns, with no
  routing or antenna violation added.
- Detailed routing to 0 violations; sign-off's routing, antenna, DRC, LVS, grid and IR checks pass on run 027.
- The thread count of every stage is pinned in the Makefile (8 to placement, 12 from the tree on).

Open (each with a row in `signoff/pending`):
- Electrical. On run 027 after the ECO, 73 pins are over the 0.5 ns slew limit at ss (7 at tt). 66 of them are on
  the seven last-level clock nets from `clkbuf_5_*` to the leaf buffers, whose routed wires the tree stage did not
  foresee (worst `clkbuf_leaf_58_clk/A`, 0.844 ns); the ECO does not touch clock nets. The others are the `csb1`
  pins of ring bank 1 and of the reference bank (1.16 ns) with their inverters, which the ECO upsized without
  effect, and three data pins up to 0.65 ns. One read data pin of spectrum bank 1 (`dout1[14]`) is at 29.58 fF
  against 27.56 fF after the ECO's design round rerouted around it; the spectrum banks have no band buffers.
- The ECO's design round failed its own verdict on run 027 on that one capacitance pin (0 before, 1 after), and
  its database was taken on to the timing round by hand. The round has no second pass for a pin that its reroute
  pushes over a limit.
- Stage margins (`flow/margins.tcl`: 3.15, 0.35, 0.20 and 0.05 ns, derived from run 010 on the flow's own
  extraction). On run 027, measured on the kit's extraction, placement, the tree and global routing end below their
  margins, and synthesis less its margin is 0.081 ns above the routed WNS. They are to be derived again from a run
  on the RC fitted to the kit's extraction.
- Global routing still overflows (408 gcells on run 027, most over the spectrum banks' north edge); detailed
  routing clears it.
- RTL correspondence. Sign-off's rtl check fails on run 027 as it did in run 018's whole sign-off: `spec_addr[6]`
  of both lanes and the scratch banks' four clock pins, through four clock-gate clones that it does not pair in
  that run. Run alone on the same netlist it passes 7 of 7 items, with 706 of 37,325 compare points resting on
  20,000 random cycles rather than a proof; why the two runs differ is not traced. Equiv left 12 registers of
  `u_msgout.slot_data` undecided in the whole sign-off, which ran pinned to five cores for its first hour, and
  passed alone in 110 s.
- The starting utilization (31.9% against 46%), a listed miss with its cause (`doc/plan.rst`, RTL freeze).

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
fills 31.9% (run 027). The outline stays as declared, because the requirements fix it at RTL freeze and because
at 46% the three macro rows would leave channel B and the east region above the 55% density limit. The starting
utilization is therefore a listed miss of the first release; `doc/plan.rst` (Floorplan, RTL freeze) gives the
derivation.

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
both modes, every corner) with the scan flush and four-state runs on the final netlist, the stage-margin check and the
slack correlation on the kit's extraction of the final database, the clock report and the hand-off views with their
checks. `make signoff RECORD=1` also passes `--record`, which writes the run's figures to `runs/signoff.csv`. Run 027's
stages from synthesis to GDS took about two and a half hours at the pinned thread counts (its record gives each
stage), and its whole sign-off took 1 h 29 min beside run 028's ECO. Detailed routing is followed by the ECO stage, in a design round and a timing round (`make eco`). `make fit-rc
RUN=NNN` fits the wire RC to the kit's extraction of a routed run and writes candidate files to `build/rc_fit`.
`make picture` draws the README's layout picture from the GDS. Other targets: `make synth`, `make floorplan`, `make
place`, `make cts`, `make grt`, `make eco`, `make route`, `make final`, `make gds`, `make routed-timing`, `make
margins`, `make correlation`, `make views`, `make views-check`, `make count`, `make check-floorplan`, `make
check-power`, `make early`, `make bench`, `make model-test`, `make unit`. `python3 model/make_cases.py` regenerates the
test cases.

Figures in this file come from run 027 (flow at commit 4caed2b, sign-off at fb31784) unless another run is named; `runs/runs.csv` and the run records give every run's commit.

## Release

Release 1.0 is the commit tagged `v1.0`, which records run 015 (`make all signoff` at commit f0d1ee6). It is **not
signed off**: run 015's sign-off left its electrical and slack checks open, so `signoff run signoff/aisrx.toml
--release`, which allows nothing open, was not run. The views of release 1.0 are those that `make views` builds
from run 015's routed database; their figures in `doc/integration.rst` are marked with the run they come from.

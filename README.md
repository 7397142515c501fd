# Mushroom-AISRX

`aisrx` is the long-range AIS burst receiver (message 27, channels 75 and 76) of the payload ASIC. It takes four
complex streams from the channelizer at 38.4 kS/s, keeps the last 1,024 samples of each in a ring, and once per hop
of 128 samples searches a 256-sample block of every stream over 27 Doppler hypotheses with a 256-point FFT and two
correlation lanes. Each detection is demodulated, checked by CRC-16, sent as a record on a 32-bit valid/ready stream
and subtracted from the ring, and the block is searched again, up to three passes. Configuration, the reference
spectra and the counters sit behind an AXI4-Lite slave. The block is one flat level on sky130hd at 76.8 MHz with nine
SRAM macros, built with OpenROAD-flow-scripts.

![aisrx after detailed routing (run 018, the route before the ECO): metal 1 to 5 of the GDS, ring banks in the top row, ring bank 0 and the spectrum banks in the middle row, the reference bank and the two lane scratch banks in the bottom row over the south channel, logic in the channels](doc/img/aisrx_route.png)

The picture is run 018's GDS (`runs/018_route_before_eco.rst`), drawn by `scripts/layout_gds_png.py` (`make
picture`) with the kit's layer colours, metal and vias only.

**Status: not signed off.** The last sign-off is run 018's (`runs/018_route_before_eco.rst`): `make all signoff
RECORD=1` on an empty build folder at commit eb90f9b, with one step taken by hand. Its ECO stage was stopped once
its design-rule repair and sizing had taken setup from -0.616 to -0.705 ns on the kit's extraction, which the ECO's
own verdict rejects (as in run 017), and the routed database from before the ECO was copied to the ECO's output and
taken on to GDS and sign-off by `make signoff RECORD=1`. Its verdict: `SIGNOFF FAIL aisrx (not signed off): 24 passed; failed: rtl, clocks; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record` (rtl and clocks were not on the pending list at that commit; they are listed now). `runs/signoff.csv` holds run 018's figures, written by that sign-off's `--record`. Release 1.0 stays tagged `v1.0` on
run 015 (commit f0d1ee6), the last run that passed through its ECO (see Release below).

## Targets and results

Two runs are given: run 015 (commit f0d1ee6, `make all signoff` on an empty build folder, with the ECO; the run of
release 1.0) and run 018 (commit eb90f9b, `make all signoff RECORD=1` on an empty build folder, its ECO stopped by
hand and the route before it signed off; `runs/018_route_before_eco.rst`). Figures on the SRAMs' typical-only models
are estimates.

| Target (specification) | Limit | Run 015 | Run 018 | Where measured |
|---|---|---|---|---|
| Worst hop, all 324 jobs (`FIGURE hop_cycles`) | at most 230,000 cycles | 164,706 cycles | 164,706 cycles | sign-off bench |
| Bench on the RTL, 16 items | all pass | all pass | all pass | sign-off bench |
| Coverage, lines and branches | 90% each | pass (3 of 3 items) | pass (3 of 3 items) | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | pass (2 of 2 items) | pass (2 of 2 items) | sign-off mutants |
| Synthesized instances | planned 128,640, ceiling 257,000 (sign-off's bar 385,500) | 131,404 at `LANES` = 2 (+2.1%) | 131,404 (+2.1%); sign-off size passes | `count_cells.py`, sign-off size |
| Netlist matches the RTL (sign-off rtl) | pass | pass | fail: 2 registers (`spec_addr[6]` of each lane) and the scratch banks' 4 clock pins differ, through 4 clock-gate clones that sign-off cannot match; cause not traced | sign-off rtl |
| Starting utilization | 46% of the placeable core | 31.8% (open, listed: the outline fixed at RTL freeze was sized after the tree and repair) | 31.8% (the same) | `check_floorplan.py` |
| Die area (goal) | at most 5,424,578 um2 | 5,424,578 um2 (2,750.80 x 1,972.00 um) | the same | floorplan |
| Placed `func` setup WNS, slow corner, ideal clocks | -0.65 ns or better | +0.228 ns, hold +0.056 ns | +0.196 ns, hold +0.056 ns | placement |
| `clk` insertion and skew, slow corner, tree stage | port registers within 0.5 ns of the mean | mean 4.297 ns, 3.924 to 4.581 ns, skew 0.657 ns | mean 4.308 ns, 3.940 to 4.825 ns, skew 0.885 ns | tree report |
| `clk` insertion and skew, slow corner, routed (flow extraction) | as above | mean 4.587 ns, 4.041 to 5.405 ns | mean 4.875 ns, 4.311 to 5.920 ns, skew 1.609 ns; `aclk` mean 4.326 ns | finishing report |
| Sign-off clocks (port registers, clock pin slew at typical) | within 0.5 ns of the mean; at most 150 ps | pass (run 010: 14 port registers over, 25 pins over 150 ps) | fail: 3 of 145 port registers over, the worst 0.552 ns from the mean (not on the pending list at the run's commit); clock pin slew at typical passes | sign-off clocks |
| Setup and hold after the clock tree (placement RC) | 0 or better | +0.131 ns, hold +0.050 ns, 188 hold buffers | +0.167 ns, hold +0.050 ns, 191 hold buffers | tree stage |
| Global routing | no overflow | 130 gcells | 131 gcells (71 of 88 congested boxes in the gcell row over the spectrum banks' north edge) | global route |
| Setup and hold at global routing (corrected parasitics) | 0 or better | -0.335 ns, hold +0.025 ns | -0.125 ns, hold -0.025 ns | global route |
| Global-route against routed slack, 500 worst endpoints | 90% within 0.4 ns | 460 of 500 (92.0%), median +0.091 ns | 499 of 500 (99.8%), median -0.026 ns (same netlist: no ECO) | `make correlation` |
| Stage margins | no stage less its margin above the routed WNS | pass at every stage | fail at every stage (routed -0.203 ns without the ECO) | `make margins` |
| Detailed routing | no violation | 0 violations after 17 rounds and three antenna rounds | 0 violations after 12 rounds and two antenna rounds (1 h 30 min) | detailed route |
| Routed setup and hold, flow extraction | 0 or better | +0.122 ns, hold +0.027 ns after the ECO | -0.203 ns, TNS -3.114 ns, hold -0.017 ns (no ECO) | ECO and finishing stages |
| Routed setup and hold, sign-off | 0 or better | func setup -0.221 ns at ss on 34 of 26,646 endpoints, open; hold and shift met | func setup -0.613 ns at ss on 50 of 26,640 endpoints (worst: decoder `cancel_stream` to `best_metric`), open; hold and shift met | sign-off slack |
| Design rules, sign-off electrical | 0.5 ns slew, pin capacitance limits | 3,186 slew pins, 63 capacitance pins at ss, open | 310 slew pins (115 of them antenna diodes), 65 capacitance pins (scratch-bank `dout1`, up to 81.3 fF) at ss, open | sign-off electrical |
| GDS, full sign-off in both modes | SIGNOFF PASS | SIGNOFF FAIL on stale pending rows; with them removed, open: slack, electrical, record | SIGNOFF FAIL: 24 passed; failed rtl, clocks; open slack, electrical | `signoff run signoff/aisrx.toml` |
| Macro area | at least 2,373,000 um2 | 2,373,194 um2 | 2,373,194 um2 | LEF sizes, nine macros |
| Static IR drop a rail | at most 3% | estimate 0.34% on VSS, 0.33% on VDD | estimate 0.34% (6.11 mV) worst rail | sign-off ir |
| Power on the workload | reported | estimate 155.38 mW at tt | estimate 156.75 mW at tt | sign-off power |
| Hand-off views | checks pass | LEF agrees with the GDS (277 signal pins); Liberty within 1.38 ps (slow) and 0.82 ps (fast) | LEF agrees (277 signal pins); Liberty within 1.09 ps (slow) and 1.00 ps (fast) | `make views-check` |

Every number that rests on the SRAMs' typical-only models (their timing, with a 30% derate, and their power) is an
estimate.

## What is closed and what is open

Figures in the list below come from run 015 (`runs/015_clean_signoff.rst`, `make all signoff` on an empty build
folder at commit f0d1ee6) unless run 018 is named. Commits after f0d1ee6 up to the v1.0 tag change records,
documents and the pending list, not the flow; the commits after the tag change the ECO stage (run 016), placement,
the tree and global-route stages (run 017) and the ECO again (run 018, at commit eb90f9b). Commits after eb90f9b
change records and documents only.

Closed:
- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the design review table
  (`doc/design_review.rst`), the integration notes for the chip team (`doc/integration.rst`) and the flow package
  for the next blocks (`doc/flow_package.rst`).
- A bit-exact fixed-point model (`model/`), its tests and the test cases it generates (`tests/cases/`).
- The whole RTL at full size with all nine macros, frozen at commit 8cae3dd, and the self-checking testbench
  (`tb/aisrx_tb.sv`), which passes sign-off's bench, coverage and mutant checks. Unit benches compare capture,
  FFT, lanes, decoder and canceller with the model.
- Size: 131,404 instances against the planned 128,640; sign-off's size check passes.
- Synthesis keeps every register of the RTL apart and under its RTL name (`flow/synth.tcl`); sign-off's equiv and
  structure checks pass on run 015. Sign-off's rtl check passes on run 015's final netlist (915 of 37,091 compare points on 20,000
  random cycles rather than a proof).
- Scan: eight chains stitched by location after global placement, with one lockup latch where chain 7 passes to the
  `aclk` flops. The scan flush and the four-state netlist simulations (`tests/netlist/`), each seen to fail on a
  bad netlist, pass on run 015's placed, synthesized and final
  netlists.
- Floorplan: the scratch banks face their write side to the lanes and their read data to a south channel kept
  free of cells and rows; the floorplan check holds every macro side with pins in use to its cells or to a channel
  wide enough, and passes on run 015.
- Clock trees: gate clones and leaf buffers over clusters of at most 8 registers, a tree built on the two ports with
  every domain at the same depth, and each SRAM clock pin with its own leaf cell. Sign-off's clocks check passes on
  run 015 (run 010 failed it).
- Global-route timing on RC fitted over global-route geometry and corrected per net; the slack correlation passes on
  run 015 (460 of 500 within 0.4 ns).
- Antenna repair after global routing and after detailed routing: sign-off's antenna check passes on run 015.
- Detailed routing to 0 violations; sign-off's routing, lvs and drc checks pass on run 015 (drc without density).
- The timing ECO stage (`flow/eco.tcl`) on the routed database: on run 015 it took the flow's routed setup from
  -0.531 to +0.122 ns and hold from -0.101 to +0.027 ns with 129 cells, with no routing or antenna violation added.
  It now also carries design-rule repair on the kit's per-corner extraction (`flow/eco_netlist.tcl`), which
  no run has yet taken to sign-off (runs 016 and 017 stopped in it).
- Stage margins (`flow/margins.tcl`, from run 010) hold on run 015; `scripts/derive_margins.py` gives each stage's
  margin from a routed run.
- Hand-off views: `make views` builds the GDS, an abstract LEF with antenna figures, Liberty models at the slow and
  fast corners (each in a session of its own), the netlists, SPEF at three corners and a stand-alone SDC per mode;
  `make views-check` passes on run 015's views and fails on the bad inputs it was tried on.
- The thread count of every stage is pinned in the Makefile (8 to placement, 12 from the tree on).

Open (each listed in `signoff/pending`):
- Slack: sign-off reads func setup -0.613 ns at ss on 50 of 26,640 endpoints of run 018: 24 are the decoder's
  `best_metric` registers (worst path from `cancel_stream`), the rest the decoder's state, partial sums and
  origin, the message output's slots and one lane 0 scratch read data bit (run 015, after its ECO: -0.221 ns on
  34). Hold and the shift mode are met. The path has 12 ns of logic at ss and launches late on a `clk` tree whose skew was 0.885 ns
  at the tree stage and 1.609 ns routed (flow extraction). Run 018's ECO made it worse (-0.616 to -0.705 ns over
  its design-rule repair and sizing) and was stopped. Registering the decoder's exclusion test (an RTL change tried
  beside run 018, not committed) removed the decoder paths but, on the placement it gave, another 12.8 ns datapath
  in lane 1's radix-4 unit read -0.777 ns at global routing, launched 0.49 ns late: the tree's skew is the cause to
  fix first.
- Electrical: run 018's route (no ECO) has 310 pins over the 0.5 ns slew limit at ss (115 of them antenna diodes,
  26 clock pins at the inputs of the buffers that cut the last H-tree level, 11 SRAM inputs, the rest logic) and 65
  scratch-bank `dout1` pins over 27.56 fF (up to 81.3 fF); run 015, with its ECO, had 3,186 and 63. The constant
  nets, the `test_mode` net and most slow nets of run 015 are gone before routing. The ECO's repair of the rest
  costs setup on the decoder paths, and the ECO's verdict then rejects it.
- Clocks: on run 018's route, 3 of 145 `clk` port registers lie over 0.5 ns from the mean (worst 0.552 ns, lane
  0's scratch read data, early); the routed tree reads 1.609 ns of skew on the flow's extraction against 0.885 ns at
  the tree stage. Run 015's routed tree passed. The check was not on the pending list at commit eb90f9b.
- RTL correspondence: on run 018's final netlist sign-off's rtl check fails on 2 registers (`spec_addr[6]` of each
  lane) and the scratch banks' 4 clock pins, all through the 4 clock-gate clones that drive those clock pins,
  which it cannot match to the RTL. Run 015's netlist, with clones of the same names, passed; equiv and gatesim
  pass on run 018. The cause has not been traced. The check was not on the pending list at commit eb90f9b.
- Global routing still overflows by 131 gcells in run 018 (130 in run 015), most in the gcell row over the
  spectrum banks' north edge; detailed routing clears it.
- Stage margins fail on run 018, whose routed WNS has no ECO behind it; they pass on run 015.
- The starting utilization (31.8% against 46%), a listed miss with its cause (`doc/plan.rst`, RTL freeze).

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
fills 31.8% (run 012). The outline stays as declared, because the requirements fix it at RTL freeze and because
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
`signoff run --early` on the placed database, the scan flush on the placed netlist and the four-state run on the
synthesized one.

`make signoff` builds from a clean checkout to GDS and runs the whole sign-off (`signoff run signoff/aisrx.toml`,
both modes, every corner) with the scan flush and four-state runs on the final netlist, the stage-margin check, the
slack correlation, the clock report and the hand-off views with their checks. `make signoff RECORD=1` also
passes `--record`, which writes the run's figures to `runs/signoff.csv`. Run 015 ran `make all signoff` from an
empty build folder (about 4.5 hours to GDS at the pinned thread counts, and about 80 minutes of sign-off, most of it
DRC). Detailed routing is followed by the timing ECO stage. `make picture`
draws the README's layout picture from the GDS. Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make eco`, `make route`, `make final`, `make gds`, `make views`, `make views-check`, `make count`,
`make check-floorplan`, `make early`,
`make bench`, `make model-test`, `make unit`. `python3 model/make_cases.py` regenerates the test cases.

Figures in this file come from the runs named in the table; the commit of each is given there or in the run record.

## Release

Release 1.0 is the commit tagged `v1.0`, which records run 015 (`make all signoff` at commit f0d1ee6). It is **not
signed off**: sign-off's electrical and slack checks are open, as listed above, so `signoff run signoff/aisrx.toml
--release`, which allows nothing open, was not run. The views of release 1.0 are those that `make views` builds
from run 015's routed database; their figures in `doc/integration.rst` are marked with the run they come from.

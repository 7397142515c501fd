# Mushroom-AISRX

`aisrx` is the long-range AIS burst receiver (message 27, channels 75 and 76) of the payload ASIC. It takes four
complex streams from the channelizer at 38.4 kS/s, keeps the last 1,024 samples of each in a ring, and once per hop
of 128 samples searches a 256-sample block of every stream over 27 Doppler hypotheses with a 256-point FFT and two
correlation lanes. Each detection is demodulated, checked by CRC-16, sent as a record on a 32-bit valid/ready stream
and subtracted from the ring, and the block is searched again, up to three passes. Configuration, the reference
spectra and the counters sit behind an AXI4-Lite slave. The block is one flat level on sky130hd at 76.8 MHz with nine
SRAM macros, built with OpenROAD-flow-scripts.

![aisrx after the clock tree: ring banks in the top row, ring bank 0 and the spectrum banks in the middle row, the reference bank and the two lane scratch banks in the bottom row, logic in the channels, overflowing global-route gcells in red](doc/img/aisrx_grt.png)

The picture is run 005 (`runs/005_first_pass.rst`) after global routing, drawn by `scripts/layout_png.py` with the
router's congestion report; it shows the floorplan before commit 58e3435 widened channel A and row M's gaps. No run of
the frozen RTL has a routed block yet, so there is no routed picture.

## RTL freeze

The RTL is frozen at commit 8cae3dd. Later RTL changes need a reason from a report, a review or a failing test.
The outline follows from the cell area measured in run 005 after the clock tree (1.299 mm2 of standard cells, with
the tree and repair buffers), at 46% of the placeable area and 1.4:1, by `scripts/outline.py`:

| Quantity | Value |
|---|---|
| core | 2,730.56 x 1,950.24 um |
| die | 2,750.56 x 1,970.24 um |
| `die_area_um2` | 5,419,263 |

That outline is larger than run 005's core (2,570.48 x 1,836.00 um), which was sized from the synthesized area before
the tree and repair. From commit 58e3435 on, the floorplan takes this outline as given (`CORE_SIZE` in the Makefile)
and the floorplan check holds the placed core to it. With the synthesis settings of commit d934c44 the synthesized
cells with scan flops fill 31.2% of its placeable area (run 007), against 46% for the netlist of run 005.
`doc/plan.rst` (Floorplan, RTL freeze) gives the derivation.

## Targets and results

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Worst hop, all 324 jobs (`FIGURE hop_cycles`) | at most 230,000 cycles | 164,710 cycles | sign-off bench, commit 8cae3dd |
| Bench on the RTL, 12 runs | all pass | all pass | sign-off bench, CI run of commit 1d1f1c2 |
| Coverage, lines and branches | 90% each | 98.9% and 97.6% | sign-off coverage, commit fd5cc35 |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | sign-off mutants, CI run of commit 1d1f1c2 |
| Gate-level runs from random starts, synthesized netlist | all pass | all 12 pass | sign-off gatesim on a synthesis of commit 8cae3dd |
| Four-state run, no unknown control output after reset | none | none (11 outputs, 600 cycles) | `make four-state`, CI run of commit 1d1f1c2 |
| Scan flush, 8 chains | every chain returns the pattern | pass, 12,061 flops | `make scan-flush`, run 005 placed netlist |
| Synthesized instances | planned 36,000, ceiling 72,000 | 128,631 at `LANES` = 2 | run 007, commit d934c44 |
| Placed `func` setup WNS, slow corner, ideal clocks | -0.65 ns or better | +0.483 ns, TNS 0 | run 007 |
| Setup and hold after the clock tree (placement RC) | 0 or better | +0.118 ns, hold +0.050 ns | run 007 |
| `clk` insertion delay and skew, slow corner | within 3% of the period or 500 ps at port registers | mean 6.27 ns, spread 5.19 to 7.63 ns | run 007, `scripts/clock_tree.tcl` |
| Global routing | no overflow | 745 gcells of overflow (run 005: 23,304) | run 007 |
| Setup and hold at global routing | 0 or better | -1.33 ns after 63 minutes of repair, hold +0.051 ns | run 007 |
| Detailed routing | no violation | not reached in run 007; run 005: 139,251 after one round | runs 005, 007 |
| GDS, full sign-off in both modes | SIGNOFF PASS | not reached for the frozen RTL; run 005's one-round GDS failed nine checks | run 005 |
| Macro area | at least 2,373,000 um2 | 2,373,194 um2 | LEF sizes, nine macros |
| Static IR drop a rail | at most 3% | estimate 0.35% (typical-only SRAM power) | sign-off ir on run 005's one-round GDS |
| Power on the workload | reported | estimate 152.5 mW at tt (typical-only SRAM power) | sign-off power on run 005's one-round GDS |

Every number that rests on the SRAMs' typical-only models (their timing, with a 30% derate, and their power) is an
estimate.

## What is closed and what is open

Closed:
- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the design review table
  (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
- A bit-exact fixed-point model (`model/`), its tests and the test cases it generates (`tests/cases/`).
- The whole RTL at full size with all nine macros, frozen at commit 8cae3dd, and the self-checking testbench
  (`tb/aisrx_tb.sv`), whose 12 runs pass sign-off's bench, coverage and mutant checks. Unit benches compare capture,
  FFT, lanes, decoder and canceller with the model.
- Scan: eight chains of 1,507 or 1,508 flops stitched by location after global placement, with one lockup latch
  where chain 7 passes to the `aclk` flops, and the scan ports constrained in the `shift` SDC. The scan flush and
  the four-state netlist simulations (`tests/netlist/`), each seen to fail on a bad netlist.
- Clock trees with the SRAM clock pins on the register tree, the SDC read again after the tree and repair from
  there, and the project's own insertion-delay and skew report.
- Stage margins written in `flow/margins.tcl`, which the flow's repair aims at, and the scripts that hold them and
  the global-route slack against the routed result (`scripts/check_margins.py`, `scripts/slack_correlation.py`)
  and fit wire RC to the block's extraction (`scripts/fit_rc.py`).

Open (each listed in `signoff/pending` or below):
- The size: 128,631 instances (ABC mapping with Booth multipliers and Kogge-Stone carries, commit d934c44) against
  36,000 planned and the ceiling of 72,000; the rest needs smaller units.
- Routing: with the freeze outline, a 321 um channel A and 150 um gaps in row M, global routing of run 007 overflows
  745 gcells (run 005: 23,304). Its repair took 63 minutes and left -1.33 ns, and antenna repair's reroute then
  stopped the stage (GRT-0232); antenna repair is off again. No routed GDS of the frozen RTL exists, so the whole
  sign-off in both modes, the RC fit, the slack correlation and the stage margins are not measured on one yet.
- Run 005's global route, routed to one round of detailed routing in a separate work tree, went to GDS and through
  sign-off without the function checks (`runs/005_first_pass.rst`, last section): gatesim, equiv, crossings, grid,
  macros, placement, corners, parasitics, power and IR passed; size, structure, routing, antenna, drc, lvs, slack,
  clocks and electrical failed. Its netlist predates the freeze, so its rtl result compares two RTL versions.
- On that same route the project's scripts ran: 24.4% of the 500 worst endpoints within 0.4 ns between global-route
  and routed slack (target 90%), the synthesis, placement and tree margins optimistic against the routed -1.555 ns,
  and an RC fit over 189,192 nets (capacitance rms error 1.92 fF), all on a route full of shorts and not yet
  applied to the flow.
- Structure findings of that run, not yet listed under `[[allow]]`: `s_axi_bresp[0]` and `s_axi_rresp[0]` are
  constant (only OKAY and SLVERR are answered), and 28 inputs are unread (the three bits below the rounding bit of
  each 12-bit channelizer sample, 24 bits, and by the RTL the two low bits of `s_axi_awaddr` and `s_axi_araddr`, which
  the word-addressed registers never read; the report names only the first five).
- The `clk` tree is 6 ns deep with 2.4 ns of skew at the slow corner (run 007). Sign-off's clocks check on run 005's
  GDS found port registers up to 0.81 ns from the mean arrival (limit 0.5 ns) and 472 ps of clock slew at tt.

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
slack correlation and the clock report. It has not yet run to its end on this design, because run 007
stopped in global routing. Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make final`, `make gds`, `make count`, `make check-floorplan`, `make early`,
`make bench`, `make model-test`, `make unit`. `python3 model/make_cases.py` regenerates the test cases.

Figures in this file come from the runs named in the table; the commit of each is given there or in the run record.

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
router's congestion report. Detailed routing has not produced a routed block yet, so there is no routed picture.

## RTL freeze

The RTL is frozen at commit 8cae3dd. Later RTL changes need a reason from a report, a review or a failing test.
The outline follows from the cell area measured in run 005 after the clock tree (1.299 mm2 of standard cells, with
the tree and repair buffers), at 46% of the placeable area and 1.4:1, by `scripts/outline.py`:

| Quantity | Value |
|---|---|
| core | 2,730.56 x 1,950.24 um |
| die | 2,750.56 x 1,970.24 um |
| `die_area_um2` | 5,419,263 |

That outline is larger than run 005's core (2,581.98 x 1,844.16 um), which was sized from the synthesized area before
the tree and repair. The size is still more than twice the specification's ceiling, so this outline holds only for
the frozen RTL with the present synthesis settings. `doc/plan.rst` (Floorplan, RTL freeze) gives the derivation.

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
| Synthesized instances | planned 36,000, ceiling 72,000 | 164,506 at `LANES` = 2 | synthesis of commit 8cae3dd |
| Placed `func` setup WNS, slow corner, ideal clocks | -0.65 ns or better | +0.014 ns, TNS 0 | run 005 |
| Setup and hold after the clock tree (placement RC) | 0 or better | +0.376 ns, hold +0.048 ns | run 005 |
| `clk` insertion delay and skew, slow corner | within 3% of the period or 500 ps at port registers | mean 6.05 ns, spread 4.62 to 6.89 ns | run 005, `scripts/clock_tree.tcl` |
| Global routing | no overflow | 23,304 gcells of overflow | run 005 |
| Setup and hold at global routing (no repair) | 0 or better | -3.70 ns (TNS -251.8 ns), hold -1.19 ns | run 005 |
| Detailed routing | no violation | 84,071 after two rounds, stopped in the third | run 005 |
| GDS, full sign-off in both modes | SIGNOFF PASS | not reached | run 005 |
| Macro area | at least 2,373,000 um2 | 2,373,194 um2 | LEF sizes, nine macros |
| Static IR drop a rail | at most 3% | estimate 0.8% (typical-only SRAM power) | doc/units/physical.rst |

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
- The size: 164,506 instances against 36,000 planned and the ceiling of 72,000. With synthesis settings alone the
  best found is 114,343 (run 005's synthesis study); the rest needs smaller units.
- Routing: global routing overflows in the channels (23,304 gcells) because 1.30 mm2 of cells sit in channels
  sized for 0.40 mm2. Antenna repair could not place its diodes. Detailed routing left 84,071 violations after two
  rounds and was stopped in the third, so GDS and the whole sign-off in both modes have not run on this design, so the RC fit, the slack correlation and the stage margins are
  not measured against a routed result yet.
- The `clk` tree is 6 ns deep and 4 ns longer than the `aclk` tree. Hold repair paid for the skew between the two
  with 1,272 buffers; the port registers' distance from the mean is for sign-off's clocks check to judge.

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
slack correlation and the clock report. It has not yet run to its end on this design, because detailed routing of
run 005 did not finish in that pass. Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make final`, `make gds`, `make count`, `make check-floorplan`, `make early`,
`make bench`, `make model-test`, `make unit`. `python3 model/make_cases.py` regenerates the test cases.

Figures in this file come from the runs named in the table; the commit of each is given there or in the run record.

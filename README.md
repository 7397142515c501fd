# Mushroom-AISRX

`aisrx` is the long-range AIS burst receiver (message 27, channels 75 and 76) of the payload ASIC. It takes four
complex streams from the channelizer at 38.4 kS/s, keeps the last 1,024 samples of each in a ring, and once per hop
of 128 samples searches a 256-sample block of every stream over 27 Doppler hypotheses with a 256-point FFT and two
correlation lanes. Each detection is demodulated, checked by CRC-16, sent as a record on a 32-bit valid/ready stream
and subtracted from the ring, and the block is searched again, up to three passes. Configuration, the reference
spectra and the counters sit behind an AXI4-Lite slave. The block is one flat level on sky130hd at 76.8 MHz with nine
SRAM macros, built with OpenROAD-flow-scripts.

![aisrx after detailed routing (run 008): metal 1 to 5 of the GDS, ring banks in the top row, ring bank 0 and the spectrum banks in the middle row, the reference bank and the two lane scratch banks in the bottom row, logic in the channels](doc/img/aisrx_route.png)

The picture is run 008's GDS (`runs/008_009_route_and_tree.rst`), the frozen RTL routed with six rounds of detailed
routing, drawn by `scripts/layout_gds_png.py` (`make picture`) with the kit's layer colours, metal and vias only.

## RTL freeze

The RTL is frozen at commit 8cae3dd. Later RTL changes need a reason from a report, a review or a failing test.
The outline follows from the cell area measured in run 005 after the clock tree (1.299 mm2 of standard cells, with
the tree and repair buffers), at 46% of the placeable area and 1.4:1, by `scripts/outline.py`:

| Quantity | Value |
|---|---|
| core | 2,730.56 x 1,950.24 um |
| die | 2,750.80 x 1,972.00 um |
| `die_area_um2` | 5,424,578 |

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
| Gate-level runs from random starts, synthesized and final netlists | all pass | all 24 pass | sign-off gatesim on run 008 |
| Four-state run, no unknown control output after reset | none | none (11 outputs, 600 cycles) | `make four-state-final`, run 008 final netlist |
| Scan flush, 8 chains | every chain returns the pattern | pass, 12,026 flops | `make scan-flush-final`, run 008 final netlist |
| Synthesized instances | planned 36,000, ceiling 72,000 | 128,631 at `LANES` = 2; sign-off size 123,370 (at most 108,000) | run 007 synthesis, commit d934c44; sign-off on run 008 |
| Placed `func` setup WNS, slow corner, ideal clocks | -0.65 ns or better | +0.483 ns, TNS 0 | run 007 |
| Setup and hold after the clock tree (placement RC) | 0 or better | +0.339 ns, hold +0.033 ns (run 007's tree: +0.118 ns) | run 009, commit 1fc8d88 |
| `clk` insertion delay and skew, slow corner | within 3% of the period or 500 ps at port registers | mean 5.16 ns, 4.87 to 5.46 ns; `aclk` mean 5.11 ns (run 007's tree: 5.19 to 7.63 ns) | run 009, `scripts/clock_tree.tcl` |
| Global routing | no overflow | 747 gcells of overflow | runs 008 and 009 |
| Setup and hold at global routing | 0 or better | -0.671 ns, hold +0.051 ns (run 008 on run 007's tree: -1.696 ns) | run 009 |
| Detailed routing | no violation | 523 rule violations and 66 shorts after six rounds | run 008, commit 9d6c8b4 |
| Routed setup and hold, flow extraction, slow corner | 0 or better | -1.150 ns (lockup latch scan pin; `clk` paths -0.57 ns), hold -0.013 ns | run 008 |
| GDS, full sign-off in both modes | SIGNOFF PASS | SIGNOFF FAIL: 19 checks pass; size, rtl, routing, antenna, drc, lvs, slack, clocks and electrical fail, each in `signoff/pending`, and record had no `runs/signoff.csv` yet (written since by `--record`) | run 008, `make signoff` |
| Macro area | at least 2,373,000 um2 | 2,373,194 um2 | LEF sizes, nine macros |
| Static IR drop a rail | at most 3% | estimate 0.34% (6.2 mV, typical-only SRAM power) | sign-off ir on run 008's GDS |
| Power on the workload | reported | estimate 149.4 mW at tt, 83.8 mW of it the SRAMs (typical-only SRAM power) | sign-off power on run 008's GDS |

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
- Scan: eight chains of 1,503 or 1,504 flops stitched by location after global placement, with one lockup latch
  where chain 7 passes to the `aclk` flops, and the scan ports constrained in the `shift` SDC. The scan flush and
  the four-state netlist simulations (`tests/netlist/`), each seen to fail on a bad netlist, pass on run 008's
  final netlist.
- Clock trees (commit 1fc8d88): `clkbuf_16` root and levels, a clock input buffer at the `clk` pin, the SRAM clock
  pins and the lockup latch hooked on the nearest register leaf (with a buffer of their own when far), and every
  gated domain and `aclk` delayed to the latest domain's mean. The SDC is read again after the tree and repair
  runs from there. Judged at the tree stage and at global routing (run 009), not yet routed.
- The whole flow to GDS with every stage saved: run 008 took the frozen RTL through detailed routing, fill and GDS,
  and `make signoff` ran to its end on it (the whole sign-off in both modes and every corner, the netlist
  simulations, the stage margins, the slack correlation and the clock report). The RC fit ran on its extraction.
  `runs/008_009_route_and_tree.rst` has the figures.
- Sign-off checks that pass on run 008: design, bench, coverage, mutants, gatesim (24 of 24), structure (with the
  constant and unread bits listed and reasoned in `signoff/aisrx.toml`), equiv, crossings, placement, macros, grid,
  corners, parasitics, power, IR, sdc, constrained, exceptions and goals.

Open (each listed in `signoff/pending`):
- The size: 128,631 synthesized instances (123,370 cells in sign-off's count) against 36,000 planned and the
  ceiling of 72,000 (sign-off's bar 108,000); it needs smaller units.
- Routing: global routing overflows by 747 gcells in row M's gap between the spectrum banks and around the
  scratch banks. Run 008's six rounds of detailed routing left 523 rule violations and 66 shorts, which fail
  routing, lvs and drc (354 rule violations in the GDS, density not checked), and 820 nets break the antenna
  rule (antenna repair stays off while routing overflows).
- rtl: the final netlist is not matched to the RTL register by register (2,685 registers unmatched, 3 differing,
  `s_axi_awready` unmatched), although the netlist's RTL is the frozen RTL and gatesim passes. Run 005's record put
  its rtl failure down to two RTL versions, which this run shows was not the whole cause.
- Timing on run 008 (run 007's tree): func setup -1.37 ns at the lockup latch's scan data pin (+3.97 ns with run
  009's tree at global routing), `ch_gain` outputs -0.63 ns, shift outputs -2.67 ns from `aresetn` to
  `s_axi_rvalid` through the reset bypass. Clocks: port registers up to 1.71 ns from the mean and 605 ps of clock
  slew at tt on the old tree. Electrical: 2,724 slew misses at ss, the worst near the routing shorts.
- Flow results on run 008: 10% of the 500 worst endpoints within 0.4 ns between global-route and routed slack
  (target 90%, global routing 1.25 ns pessimistic at the median); the synthesis, placement and tree margins
  optimistic against the routed -1.150 ns; the fitted wire resistance 27 to 29% under the set-up's. Neither the fit
  nor new margins are applied yet; that waits for a routed run with the new tree.
- Run 009 (new tree) has not been routed in detail or signed off.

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
slack correlation and the clock report. Run 008 ran it from run 007's tree database to its end. `make picture`
draws the README's layout picture from the GDS. Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make final`, `make gds`, `make count`, `make check-floorplan`, `make early`,
`make bench`, `make model-test`, `make unit`. `python3 model/make_cases.py` regenerates the test cases.

Figures in this file come from the runs named in the table; the commit of each is given there or in the run record.

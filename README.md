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
| Gate-level runs from random starts, synthesized and final netlists | all pass | all 24 pass | sign-off gatesim on run 010 |
| Four-state run, no unknown control output after reset | none | none (11 outputs, 600 cycles) | `four-state-final` command, run 010 final netlist |
| Scan flush, 8 chains | every chain returns the pattern | pass, 12,026 flops | `scan-flush-final` command, run 010 final netlist |
| Synthesized instances | planned 36,000, ceiling 72,000 | 128,640 at `LANES` = 2; sign-off size 123,370 (at most 108,000) | run 010 synthesis, commit f9aade6; sign-off on run 010 |
| Placed `func` setup WNS, slow corner, ideal clocks | -0.65 ns or better | +0.483 ns, TNS 0 | runs 007 and 010 |
| Setup and hold after the clock tree (placement RC) | 0 or better | +0.339 ns, hold +0.024 ns (run 011's tree: +0.339 ns, hold +0.021 ns) | run 010, commit 183dc0a |
| `clk` insertion delay and skew, slow corner | within 3% of the period or 500 ps at port registers | tree stage: mean 5.14 ns, 4.76 to 5.64 ns, `aclk` mean 5.11 ns; sign-off: 14 of 147 port registers over 0.5 ns (worst 0.581 ns) | run 010, `scripts/clock_tree.tcl` and sign-off clocks |
| Clock pin slew, typical corner | at most 150 ps | 25 of 12,027 pins over, worst 262 ps (run 011's tree, flow RC: 3 over) | sign-off clocks on run 010 |
| Global routing | no overflow | 758 gcells of overflow, most at the lane 1 scratch bank's south-east corner | run 010 |
| Setup and hold at global routing | 0 or better | -0.922 ns, hold +0.045 ns (run 009: -0.671 ns) | run 010 |
| Detailed routing | no violation | 267 violations (219 shorts, 48 spacing) after twelve rounds | run 010, commit b588654 |
| Routed setup and hold, flow extraction | 0 or better | +0.143 ns, TNS 0, hold -0.048 ns | run 010 |
| Routed setup and hold, sign-off | 0 or better | func -0.011 ns at ss on 2 of 24,501 endpoints; hold and shift met | sign-off slack on run 010 |
| GDS, full sign-off in both modes | SIGNOFF PASS | SIGNOFF OPEN: 20 checks pass; size, rtl, routing, antenna, drc, lvs, slack, clocks and electrical fail and each stands in `signoff/pending`; record wrote its 14 figures to `runs/signoff.csv` | run 010, `signoff run signoff/aisrx.toml --record` |
| Macro area | at least 2,373,000 um2 | 2,373,194 um2 | LEF sizes, nine macros |
| Static IR drop a rail | at most 3% | estimate 0.35% (6.2 mV, typical-only SRAM power) | sign-off ir on run 010's GDS |
| Power on the workload | reported | estimate 151.0 mW at tt, 83.8 mW of it the SRAMs (typical-only SRAM power) | sign-off power on run 010's GDS |

Every number that rests on the SRAMs' typical-only models (their timing, with a 30% derate, and their power) is an
estimate.

## What is closed and what is open

Figures below come from run 010 (`runs/010_011_clean_build.rst`): `make signoff` on an empty build folder, with
synthesis to placement at commit f9aade6, the clock trees of commit 183dc0a and the routing of commit b588654; the
sign-off and the project's checks ran by their commands on its GDS. HEAD's clock tree step is that of commit
8c22b6d, judged at the tree stage only (run 011).

Closed:
- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the design review table
  (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
- A bit-exact fixed-point model (`model/`), its tests and the test cases it generates (`tests/cases/`).
- The whole RTL at full size with all nine macros, frozen at commit 8cae3dd, and the self-checking testbench
  (`tb/aisrx_tb.sv`), whose 12 runs pass sign-off's bench, coverage and mutant checks. Unit benches compare capture,
  FFT, lanes, decoder and canceller with the model.
- Scan: eight chains of 1,503 or 1,504 flops stitched by location after global placement, with one lockup latch
  where chain 7 passes to the `aclk` flops, and the scan ports constrained in the `shift` SDC. The scan flush and
  the four-state netlist simulations (`tests/netlist/`), each seen to fail on a bad netlist, pass on run 010's
  final netlist.
- Clock trees: `clkbuf_16` root and levels, a clock input buffer at the `clk` pin, the SRAM clock pins and the
  lockup latch hooked on the nearest register leaf (far ones through a buffer at each end), clock pins over the
  slew limit buffered on their own, and every gated domain and `aclk` delayed to the latest domain's mean. The SDC
  is read again after the tree and repair runs from there.
- The whole flow to GDS from an empty build folder with every stage saved (run 010), and the stage margins: every
  stage's WNS less its margin lies below the routed +0.143 ns (flow extraction). The RC fit ran on run 010's
  extraction and agrees with run 008's within 1%.
- Sign-off checks that pass on run 010: lock, design, structure, placement, equiv, bench, coverage, crossings, grid, parasitics, corners, gatesim, macros, exceptions, constrained, sdc, mutants, power, ir and goals (gatesim 24 of 24; structure with the listed latch, constant and unread bits).
- The die as declared now matches the layout (2,750.80 x 1,972.00 um); the first declaration left out the
  rounding of the margin to whole sites and rows.

Open (each listed in `signoff/pending`):
- The size: 128,640 synthesized instances (123,370 cells in sign-off's count) against 36,000 planned and the
  ceiling of 72,000 (sign-off's bar 108,000); it needs smaller units. A flat synthesis trial gave 114,973 cells.
- Routing: global routing overflows by 758 gcells, most at the south-east corner of the lane 1 scratch bank,
  whose port 0 pins face a channel of about 46 um along the core's south edge. Twelve rounds of detailed routing
  leave 267 violations there (219 shorts), which fail routing, lvs (one short, 472 wires touching the scratch
  bank's inner met1) and drc; 804 nets break the antenna rule (antenna repair stays off while routing overflows).
  The floorplan around that bank is the next fix.
- rtl: 2,687 registers' next states differ under sign-off's register correspondence (3 in its random runs) and
  `s_axi_awready` is unmatched, while gatesim passes. 340 synthesized flops carry an instance name that disagrees
  with their output net (merged registers, port names) and 183 decoder flops have no RTL name; synthesis has to
  keep flop names.
- Timing: func setup -0.011 ns at ss on 2 endpoints in sign-off (+0.143 ns in the flow's extraction). Clocks: 14
  of 147 `clk` port registers over 0.5 ns from the mean, 25 clock pins over 150 ps at typical (HEAD's tree step
  gave 3 in the flow's estimate, not yet routed). Electrical: 2,601 slew misses at ss on nets in the overflowing
  corner, and 4 SRAM output pins a little over their capacitance limit.
- Flow results: global routing reads 1.23 ns more pessimistic than routing at the median of the 500 worst
  endpoints (1 of 500 within 0.4 ns, target 90%); the fitted RC is not yet applied at global routing.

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
slack correlation and the clock report. Run 010 ran it from an empty build folder; its last step started the tree
stage again after a later commit changed it, so its checks were run by the target's commands on run 010's GDS. `make picture`
draws the README's layout picture from the GDS. Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make final`, `make gds`, `make count`, `make check-floorplan`, `make early`,
`make bench`, `make model-test`, `make unit`. `python3 model/make_cases.py` regenerates the test cases.

Figures in this file come from the runs named in the table; the commit of each is given there or in the run record.

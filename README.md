# Mushroom-AISRX

`aisrx` is the long-range AIS burst receiver (message 27, channels 75 and 76) of the payload ASIC. It takes four
complex streams from the channelizer at 38.4 kS/s, keeps the last 1,024 samples of each in a ring, and once per hop
of 128 samples searches a 256-sample block of every stream over 27 Doppler hypotheses with a 256-point FFT and two
correlation lanes. Each detection is demodulated, checked by CRC-16, sent as a record on a 32-bit valid/ready stream
and subtracted from the ring, and the block is searched again, up to three passes. Configuration, the reference
spectra and the counters sit behind an AXI4-Lite slave. The block is one flat level on sky130hd at 76.8 MHz with nine
SRAM macros, built with OpenROAD-flow-scripts.

![aisrx after detailed placement: ring banks in the top row, ring bank 0 and the spectrum banks in the middle row, the reference bank and the two lane scratch banks in the bottom row, logic in the channels](doc/img/aisrx_placed.png)

The picture is the placed design of run 004 (`runs/004_ci_placement.rst`), drawn by `scripts/layout_png.py`.

## Targets and results

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Worst hop, all 324 jobs (`FIGURE hop_cycles`) | at most 230,000 cycles | 164,710 cycles | sign-off bench, commit 1ee2ecb |
| Bench on the RTL, 10 runs | all pass | all pass | sign-off bench, commit 4c995be |
| Mutants caught | 85% of 30, 70% of 20 in control | 76.7% of 30 (23), control met | sign-off mutants, commit 4c995be |
| Synthesized instances | planned 36,000, ceiling 72,000 | 164,484 at `LANES` = 2 | run 004, commit 2f688ae |
| Placed `func` setup WNS, slow corner, ideal clocks | -0.65 ns or better | +0.06 ns, TNS 0 | run 004, commit 2f688ae |
| Placed hold WNS, fast corner, ideal clocks | 0 or better | +0.04 ns | run 004 |
| Utilization of the placeable area | 46% | 46.1% | run 004 |
| Core outline | 1.4:1 | 2,581.98 x 1,844.16 um | run 004 |
| Macro area | at least 2,373,000 um2 | 2,373,194 um2 | LEF sizes, nine macros |
| Static IR drop a rail | at most 3% | estimate 0.8% (typical-only SRAM power) | doc/units/physical.rst |
| Clock tree, routing, GDS, full sign-off | SIGNOFF PASS | not run yet | |

Run 004 is CI's command on a clean clone, and its RTL is the RTL of the later commits. Its worst setup paths are
the channelizer inputs into their capture registers. Every number that rests on the SRAMs' typical-only models
(their timing, with a 30% derate, and their power) is an estimate.

## What is closed and what is open

Closed:
- The specification (`doc/plan.rst`), the interface with every port, register, record field and the outcome
  wherever requests meet (`doc/interface.rst`), the design review table (`doc/design_review.rst`) and the
  integration notes (`doc/integration.rst`).
- A bit-exact fixed-point model of the receiver (`model/`), its tests, and the test cases it generates
  (`tests/cases/`).
- The whole RTL at full size with all nine macros, and the self-checking testbench (`tb/aisrx_tb.sv`), whose eight
  runs pass in sign-off's bench check. Unit benches compare capture, FFT, lanes, decoder and canceller with the
  model.
- Constraints for `func` and `shift`, the generated technology set-up, the floorplan generator and the flow through
  detailed placement. `signoff run --early` passes on the placed database (lock, placement, sdc, constrained,
  exceptions), and `scripts/check_floorplan.py` passes.

Open (each listed in `signoff/pending` or below):
- The size: 164,484 instances against 36,000 planned and the ceiling of 72,000. The radix-4 datapath (three copies)
  and the decoder hold most of it, and the flow's synthesis settings split the logic into small cells.
- Mutants: 23 of 30 caught. Three survivors are not visible at the ports (the test plan gives the reasons) and four
  still need port-level tests.
- Register paths in the decoder and canceller that measured above 9.5 ns in unit timing runs at the slow corner.
  Placement repair met timing with ideal clocks (+0.06 ns), but the clock tree and routed wires are still to come.
- Scan stitching, clock tree, global and detailed routing, GDS, the full sign-off in both modes, coverage, the RC
  fit and the stage margins have not been run.

## Tools

The project needs, on the PATH: the `signoff` command (the project's sign-off; only SIGNOFF PASS signs off),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), Verilator, Python 3 with NumPy,
and the sky130A PDK with its SRAM macros in `$PDK_ROOT`.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's function checks (`signoff run signoff/aisrx.toml --only lock,design,bench,mutants`), the model
tests and unit benches, and the flow through placement with the instance count, the floorplan check and
`signoff run --early` on the placed database. Other targets: `make synth`, `make floorplan`, `make place`,
`make count`, `make check-floorplan`, `make early`, `make bench`, `make model-test`, `make unit`.
`python3 model/make_cases.py` regenerates the test cases.

Figures in this file come from the runs named in the table; the commit of each is given there.

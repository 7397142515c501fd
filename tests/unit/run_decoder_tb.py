#!/usr/bin/env python3
"""Writes the decoder vectors under build/unit/decoder/, then runs decoder_tb.sv in Verilator."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
OUT = ROOT / "build" / "unit" / "decoder"
RTL = ["aisrx_cordic.sv", "aisrx_decoder.sv", "aisrx_canceller_trial.sv", "aisrx_canceller.sv", "aisrx_clock_gate.sv"]

# Clock gate cell: latch transparent while the clock is low
KIT_MODELS = """
module sky130_fd_sc_hd__sdlclkp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
    logic enable_latch;
    always_latch if (!CLK) enable_latch = GATE | SCE;
    assign GCLK = CLK & enable_latch;
endmodule
"""


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    (OUT / "kit_models.sv").write_text(KIT_MODELS)
    vectors = OUT / "decoder_vectors.hex"
    model = subprocess.run([sys.executable, str(ROOT / "tests" / "unit" / "decoder_vectors.py"), str(vectors)],
                           capture_output=True, text=True)
    if model.returncode != 0:
        print(model.stdout[-3000:], model.stderr[-3000:])
        print("FAIL: model vectors")
        return 1

    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", "2", "--top-module", "decoder_tb", "-Mdir", str(OUT / "obj"), "-o", "decoder_tb",
               str(ROOT / "tests" / "unit" / "decoder_tb.sv"), str(OUT / "kit_models.sv")]
    command += [str(ROOT / "rtl" / name) for name in RTL]
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout[-3000:], build.stderr[-3000:])
        print("FAIL: Verilator build")
        return 1

    # random grant stalls, then long refusals on the canceller's port as well
    failed = False
    for extra in ([], ["+slow_port"]):
        run = subprocess.run([str(OUT / "obj" / "decoder_tb"), "+vectors=" + str(vectors)] + extra,
                             cwd=OUT, capture_output=True, text=True)
        print(" ".join(["decoder_tb"] + extra))
        print(run.stdout)
        if run.returncode != 0 or "PASSED" not in run.stdout or "%Error" in run.stdout + run.stderr:
            print(run.stderr[-2000:])
            failed = True
    print("FAIL" if failed else "PASS: RTL equals the model in both runs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

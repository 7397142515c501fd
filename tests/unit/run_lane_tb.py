#!/usr/bin/env python3
"""Writes FFT and lane vectors from the model under build/unit/lane/, then runs lane_tb.sv in Verilator."""

import os
import pathlib
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from aisrx import ais, fft, lane, reference  # noqa: E402

OUT = ROOT / "build" / "unit" / "lane"
RTL = ["aisrx_fft.sv", "aisrx_radix4.sv", "aisrx_spectrum.sv", "aisrx_lane.sv",
       "aisrx_sram_512x32.sv", "aisrx_sram_256x32.sv", "aisrx_clock_gate.sv"]

# Behavioural stand-ins for the kit cells: read data on the edge after the access,
# clock gate latch transparent while the clock is low.
KIT_MODELS = """
module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input logic clk0, input logic csb0, input logic web0, input logic [3:0] wmask0,
    input logic [8:0] addr0, input logic [31:0] din0, output logic [31:0] dout0,
    input logic clk1, input logic csb1, input logic [8:0] addr1, output logic [31:0] dout1);
    logic [31:0] mem [512];
    always_ff @(posedge clk0) begin
        if (!csb0 && !web0)
            for (int i = 0; i < 4; i++) if (wmask0[i]) mem[addr0][8*i +: 8] <= din0[8*i +: 8];
        if (!csb0 && web0) dout0 <= mem[addr0];
    end
    always_ff @(posedge clk1) if (!csb1) dout1 <= mem[addr1];
endmodule
module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input logic clk0, input logic csb0, input logic web0, input logic [3:0] wmask0,
    input logic [7:0] addr0, input logic [31:0] din0, output logic [31:0] dout0,
    input logic clk1, input logic csb1, input logic [7:0] addr1, output logic [31:0] dout1);
    logic [31:0] mem [256];
    always_ff @(posedge clk0) begin
        if (!csb0 && !web0)
            for (int i = 0; i < 4; i++) if (wmask0[i]) mem[addr0][8*i +: 8] <= din0[8*i +: 8];
        if (!csb0 && web0) dout0 <= mem[addr0];
    end
    always_ff @(posedge clk1) if (!csb1) dout1 <= mem[addr1];
endmodule
module sky130_fd_sc_hd__sdlclkp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
    logic enable_latch;
    always_latch if (!CLK) enable_latch = GATE | SCE;
    assign GCLK = CLK & enable_latch;
endmodule
"""

# name: stream, block address, burst (start in the block, amplitude, Hz, start level), jobs
CASES = {
    "half_lag": (2, 128, (42.0, 90.0, 3 * 300.0 + 100.0, 1), [16, 13, 15, 17, 0, 26]),
    "polarity1": (1, 640, (100.0, 60.0, -5 * 300.0 - 150.0, 0), [8, 7, 9, 13, 20]),
}


def ring_words(stream_block, block_addr, rng, burst_spec):
    start, amplitude, freq, level = burst_spec
    levels = ais.nrzi(ais.frame_bits(ais.message27(rng)), level)
    signal = ais.burst(levels, start, 256, amplitude, freq, 0.7)
    samples = rng.normal(0.0, 6.0, (1024, 2))
    for n in range(256):
        a = (block_addr + n) % 1024
        samples[a, 0] += signal[n].real
        samples[a, 1] += signal[n].imag
    samples = np.clip(np.round(samples), -127, 127).astype(int)
    words = []
    for a in range(512):
        low = ((samples[2 * a, 1] & 0xFF) << 8) | (samples[2 * a, 0] & 0xFF)
        high = ((samples[2 * a + 1, 1] & 0xFF) << 8) | (samples[2 * a + 1, 0] & 0xFF)
        words.append((high << 16) | low)
    block = [(int(samples[(block_addr + n) % 1024, 0]), int(samples[(block_addr + n) % 1024, 1]))
             for n in range(256)]
    return words, block


def write(path, words):
    path.write_text("".join("%08x\n" % (w & 0xFFFFFFFF) for w in words))


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    (OUT / "kit_models.sv").write_text(KIT_MODELS)
    binary = OUT / "obj" / "lane_tb"
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", "2", "--top-module", "lane_tb", "-Mdir", str(OUT / "obj"), "-o", "lane_tb",
               str(ROOT / "tests" / "unit" / "lane_tb.sv"), str(OUT / "kit_models.sv")]
    command += [str(ROOT / "rtl" / name) for name in RTL]
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout[-3000:], build.stderr[-3000:])
        print("FAIL: Verilator build")
        return 1

    words = reference.reference_words()
    failed = False
    for seed, (name, (stream, block_addr, burst_spec, jobs)) in enumerate(CASES.items()):
        rng = np.random.default_rng(seed + 11)
        ring, block = ring_words(stream, block_addr, rng, burst_spec)
        spectrum = fft.fft256(block)
        expected = [fft.pack(v) for v in spectrum]
        for index in jobs:
            expected.extend(lane.lane_job(spectrum, words, index, reference.THRESHOLD))
        case_dir = OUT / name
        case_dir.mkdir(exist_ok=True)
        write(case_dir / "ring.hex", ring)
        write(case_dir / "ref.hex", words)
        write(case_dir / "setup.hex", [stream, block_addr, reference.THRESHOLD, len(jobs)])
        write(case_dir / "jobs.hex", jobs)
        write(case_dir / "expected.hex", expected)
        run = subprocess.run([str(binary)], cwd=case_dir, capture_output=True, text=True)
        print("case %s" % name)
        print(run.stdout)
        if run.returncode != 0 or "PASS" not in run.stdout or "%Error" in run.stdout + run.stderr:
            print(run.stderr[-2000:])
            failed = True
    print("FAIL" if failed else "PASS: RTL equals the model in every case")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Runs the capture, register and message-output benches in Verilator under build/unit/infra/."""

import os
import pathlib
import re
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from aisrx import capture  # noqa: E402

OUT = ROOT / "build" / "unit" / "infra"
RTL = ROOT / "rtl"
HERE = pathlib.Path(__file__).resolve().parent
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"

SAMPLES = 3000
MANUAL_FROM = 8
MANUAL_TO = 11
MANUAL_WORD = 0x5A3C


def kit_sram():
    # The kit model prints every access unless VERBOSE is 0, so we run a quiet copy.
    source = pathlib.Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_sram_macros/verilog" / f"{SRAM}.v"
    text = source.read_text()
    quiet = re.sub(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", text)
    if quiet == text:
        raise SystemExit(f"{source}: VERBOSE parameter not found")
    target = OUT / "kit" / source.name
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(quiet)
    return target


def build(top, sources):
    work = OUT / top
    work.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", top, "-Mdir", str(work / "obj"),
               str(HERE / f"{top}.sv")] + [str(s) for s in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        raise SystemExit(f"{top}: build failed")
    return work


def simulate(work, top, args=()):
    result = subprocess.run([str(work / "obj" / f"V{top}"), *args], cwd=work, capture_output=True, text=True)
    (work / "sim.log").write_text(result.stdout + result.stderr)
    return result.stdout


def stimulus(samples, seed=7):
    # loud, quiet, louder and clipping stretches per stream, so the gain walks both ways
    rng = np.random.default_rng(seed)
    n = np.arange(samples)
    level = np.empty((samples, 4))
    for s in range(4):
        level[:, s] = np.choose((n // 700 + s) % 4, [2.0**18, 2.0**12, 2.0**16, 2.0**21])
    angle = 2 * np.pi * rng.random((samples, 4))
    noise = rng.normal(0, 0.3, (samples, 4, 2))
    raw = np.empty((samples, 4, 2), dtype=np.int64)
    raw[:, :, 0] = np.round(level * (np.cos(angle) + noise[:, :, 0]))
    raw[:, :, 1] = np.round(level * (np.sin(angle) + noise[:, :, 1]))
    return np.clip(raw, -2**23, 2**23 - 1)


def check_capture(lines, raw, delay):
    errors = []
    samples = raw.shape[0]
    hops = samples // 128
    auto = [not (MANUAL_FROM <= j < MANUAL_TO) for j in range(1, hops + 1)]
    model = capture.capture(raw, delay=delay, auto=auto, manual=MANUAL_WORD)

    writes = [l for l in lines if l[0] == "W"]
    if len(writes) != samples:
        errors.append(f"{len(writes)} ring writes for {samples} samples")
    for n, w in enumerate(writes[:samples]):
        address, wmask, data = capture.ring_write(model["v8"], n)
        got = (int(w[1], 16), int(w[2], 16), [int(w[3 + s], 16) for s in range(4)])
        if got != (address, wmask, data):
            errors.append(f"sample {n}: write {got}, model {(address, wmask, data)}")

    boundaries = [l for l in lines if l[0] == "G"]
    if len(boundaries) != hops:
        errors.append(f"{len(boundaries)} boundaries for {hops} hops")
    for j, g in enumerate(boundaries, start=1):
        word = sum(int(model["words"][j][s]) << (4 * s) for s in range(4))
        if int(g[1], 16) != word:
            errors.append(f"boundary {j}: ch_gain {g[1]}, model {word:04x}")
        if int(g[2], 16) != capture.gain_hist_bus(capture.gain_history(model["words"], j)):
            errors.append(f"boundary {j}: gain_hist differs")
        if int(g[3], 16) != delay:
            errors.append(f"boundary {j}: gain_delay {g[3]}")

    ring = capture.ring_words(model["v8"], samples - 1)
    reads = [l for l in lines if l[0] == "R"]
    if len(reads) != 4 * 512:
        errors.append(f"{len(reads)} ring words read back")
    for r in reads:
        s, a, d = int(r[1]), int(r[2], 16), int(r[3], 16)
        if d != ring[s, a]:
            errors.append(f"bank {s} word {a:03x}: {d:08x}, model {ring[s, a]:08x}")

    errors += [" ".join(e[1:]) for e in lines if e[0] == "E"]
    steps = int(np.abs(np.diff(model["words"], axis=0)).sum())
    return errors, steps


def run_capture(sram):
    top = "capture_tb"
    work = build(top, [RTL / "aisrx_capture.sv", RTL / "aisrx_ring.sv", RTL / "aisrx_reset_sync.sv",
                       RTL / "aisrx_sram_512x32.sv", sram])
    raw = stimulus(SAMPLES)
    with open(work / "raw.hex", "w") as f:
        for row in raw:
            f.write("".join("%06x" % (int(v) & 0xFFFFFF) for v in row.reshape(-1)) + "\n")
    failed = False
    for delay in (0, 16, 127):
        out = simulate(work, top, [f"+samples={SAMPLES}", f"+delay={delay}", f"+manual_from={MANUAL_FROM}",
                                   f"+manual_to={MANUAL_TO}", f"+manual={MANUAL_WORD:04X}"])
        lines = [l.split() for l in out.splitlines() if l[:2] in ("W ", "G ", "R ", "E ")]
        errors, steps = check_capture(lines, raw, delay)
        for e in errors[:10]:
            print(f"  {top} D={delay}: {e}")
        print(f"{top} D={delay}: {SAMPLES} samples, {steps} gain steps, {len(errors)} errors")
        failed |= bool(errors)
    return not failed


def run_bench(top, sources):
    work = build(top, sources)
    out = simulate(work, top)
    lines = out.splitlines()
    for line in lines:
        if line.startswith("ERROR") or re.match(r"^\d+ (checks|records)", line):
            print(f"  {line}" if line.startswith("ERROR") else f"{top}: {line}")
    return "PASS" in lines


def main():
    sram = kit_sram()
    results = {
        "capture_tb": run_capture(sram),
        "regs_tb": run_bench("regs_tb", [RTL / "aisrx_regs.sv", RTL / "aisrx_refcand.sv", RTL / "aisrx_reset_sync.sv",
                                         RTL / "aisrx_sram_512x32.sv", sram]),
        "msgout_tb": run_bench("msgout_tb", [RTL / "aisrx_msgout.sv", RTL / "aisrx_reset_sync.sv"]),
    }
    for name, ok in results.items():
        print(f"{name}: {'PASS' if ok else 'FAIL'}")
    return 0 if all(results.values()) else 1


if __name__ == "__main__":
    sys.exit(main())

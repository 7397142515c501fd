"""Icarus set-up shared by the netlist checks."""

import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
MACROS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")


class CheckError(Exception):
    pass


def kit_dir():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    return Path(root) / "sky130A" / "libs.ref"


def cell_models():
    cells = kit_dir() / "sky130_fd_sc_hd" / "verilog"
    files = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
    for path in files:
        if not path.is_file():
            raise CheckError(f"cell model {path} not found")
    return files


# Cells that can sit on a scan path, a clock or the scan enable tree
SHIFT_CELLS = re.compile(r"sky130_fd_sc_hd__(s?df|s?dl|buf|clkbuf|inv|clkinv|clkdlybuf|conb|tap|fill|decap)")


def shift_stubs(work):
    """Models that drive X from every other combinational cell, for scan shift only.

    With SCE high the flop's D pin is ignored, so the functional logic cannot change
    a shift, and X on a cell that does sit on a chain shows up as a failure.
    """
    source = kit_dir() / "sky130_fd_sc_hd" / "verilog" / "sky130_fd_sc_hd__blackbox.v"
    if not source.is_file():
        raise CheckError(f"cell declarations {source} not found")
    lines = []
    for name, body in re.findall(r"^module (\w+) \(.*?\);(.*?)^endmodule", source.read_text(), re.S | re.M):
        outputs = re.findall(r"^\s*output\s+(\w+)", body, re.M)
        inputs = re.findall(r"^\s*input\s+(\w+)", body, re.M)
        if SHIFT_CELLS.match(name) or not outputs:
            continue
        lines.append(f"`define {name.upper()}_V")
        lines.append(f"module {name} ({', '.join(outputs + inputs)});")
        lines += [f"    output {port};" for port in outputs]
        lines += [f"    input {port};" for port in inputs]
        lines += [f"    assign {port} = 1'bx;" for port in outputs]
        lines += ["endmodule", ""]
    if not lines:
        raise CheckError(f"no cells found in {source}")
    target = work / "models" / "shift_stubs.v"
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("\n".join(lines))
    return target


def sram_models(work):
    """Run-time copies of the OpenRAM models that stay silent on every access."""
    source = kit_dir() / "sky130_sram_macros" / "verilog"
    target = work / "models"
    target.mkdir(parents=True, exist_ok=True)
    files = []
    for macro in MACROS:
        path = source / f"{macro}.v"
        if not path.is_file():
            raise CheckError(f"SRAM model {path} not found")
        text = path.read_text()

        # VERBOSE only covers the access messages. The read/write collision warning on
        # port 1 prints regardless, and scan shift hits it with random addresses.
        text, count = re.subn(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", text)
        if count != 1:
            raise CheckError(f"{path.name}: VERBOSE parameter not found")
        text, count = re.subn(r"if \(!csb0 && !web0 && !csb1 && \(addr0 == addr1\)\)",
                              "if (VERBOSE && !csb0 && !web0 && !csb1 && (addr0 == addr1))", text)
        if count != 1:
            raise CheckError(f"{path.name}: collision warning not found")

        # Icarus cannot bind mem in the $display calls above its declaration, so the
        # declaration moves up to the parameters.
        memory = "reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];"
        if text.count(memory) != 1:
            raise CheckError(f"{path.name}: memory declaration not found")
        text = text.replace(memory + "\n", "")
        text = text.replace("  parameter T_HOLD", f"  {memory}\n  parameter T_HOLD", 1)

        copy = target / path.name
        copy.write_text(text)
        files.append(copy)
    return files


def work_dir(check, netlist, given):
    if given:
        work = Path(given)
    else:
        stem = Path(netlist).name.removesuffix(".gz").removesuffix(".v")
        work = REPO / "build" / "netsim" / check / stem
    work.mkdir(parents=True, exist_ok=True)
    return work


def run_command(command, log, timeout):
    """Runs a command in its own process group and kills the group on time-out."""
    start = time.monotonic()
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{Path(command[0]).name} stopped after {timeout} s (log {log})")
    return status, time.monotonic() - start


def compile_netlist(work, testbench, top, netlist, timeout, shift_only=False):
    netlist = Path(netlist)
    if not netlist.is_file():
        raise CheckError(f"netlist {netlist} not found")
    image = work / "sim.vvp"
    if image.exists():
        image.unlink()

    # FUNCTIONAL drops the specify blocks, and UNIT_DELAY puts 1 ns on every flop
    # output. Without it a flop behind a clock gate or buffer would see data that
    # changed in the same time step as its clock.
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", top, "-o", str(image)]
    primitives, cells = cell_models()
    command.append(str(primitives))
    if shift_only:
        # Each stub defines the include guard of its cell, so the library that
        # follows skips the real model.
        command.append(str(shift_stubs(work)))
    command.append(str(cells))
    command += [str(path) for path in sram_models(work)]
    command += [str(netlist), str(HERE / testbench)]
    log = work / "compile.log"
    status, seconds = run_command(command, log, timeout)
    if status != 0 or not image.is_file():
        tail = log.read_text().splitlines()[-20:]
        raise CheckError("iverilog failed:\n" + "\n".join(tail))
    return image, seconds


def simulate(work, image, plusargs, timeout):
    log = work / "run.log"
    status, seconds = run_command(["vvp", "-n", str(image)] + plusargs, log, timeout)
    return status, log.read_text(), seconds


def describe_status(status):
    if status < 0:
        return f"vvp killed by signal {-status}"
    return f"vvp exit status {status}"


def finish(check, passed, message):
    print(f"{check}: {'PASS' if passed else 'FAIL'}, {message}")
    sys.exit(0 if passed else 1)

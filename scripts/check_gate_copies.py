#!/usr/bin/env python3
"""Checks that every clock-gate copy in a final netlist is its gate's twin.

The tree stage (flow/cts_pre.tcl) gives each register cluster and each SRAM clock pin a copy of its
domain's sdlclkp gate, named after the gate with a count (u_cell_529 for u_cell). A copy must see the
same enable (GATE), test enable (SCE) and clock (CLK) as its gate once buffers are passed through, so
that it gates exactly as the synthesized gate does.

Usage: check_gate_copies.py FINAL.v
"""

import re
import sys

GATE_CELL = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
BUFFER_CELL = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def read(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("wire", "input", "output", "inout", "assign"):
            continue
        cells[name.strip().lstrip("\\")] = (cell, {pin: (net or "").strip() for pin, net in CONNECTION.findall(pins)})
    return cells


def source(net, drivers):
    """The net's first driver that is no buffer, or the net itself where nothing drives it (a port)."""
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        cell, pins = drivers[net]
        if not BUFFER_CELL.match(cell):
            break
        net = pins.get("A", "")
    return net


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    cells = read(sys.argv[1])
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (cell, pins)
    gates = {name: pins for name, (cell, pins) in cells.items() if GATE_CELL.match(cell)}
    if not gates:
        print("FAIL: no clock gate in %s" % sys.argv[1])
        return 1

    failures = []
    copies = 0
    for name, pins in sorted(gates.items()):
        base = re.sub(r"_\d+$", "", name)
        if base == name or base not in gates:
            continue
        copies += 1
        for pin in ("GATE", "SCE", "CLK"):
            mine, theirs = source(pins.get(pin, ""), drivers), source(gates[base].get(pin, ""), drivers)
            if not mine or mine != theirs:
                failures.append("%s/%s comes from %s, %s/%s from %s" % (name, pin, mine or "nothing", base, pin, theirs))
    originals = sorted(name for name in gates if re.sub(r"_\d+$", "", name) not in gates or name == re.sub(r"_\d+$", "", name))
    for line in failures[:20]:
        print("  " + line)
    if failures or not copies:
        print("FAIL: %d of %d clock-gate copies differ from their gate (%d gates)" % (len(failures), copies, len(originals)))
        return 1
    print("PASS: %d clock-gate copies of %d gates share their gate's enable, test enable and clock source"
          % (copies, len(originals)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

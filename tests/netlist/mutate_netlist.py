#!/usr/bin/env python3
"""Broken copies of an aisrx netlist, to see the netlist checks fail."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);[ \t]*\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
MODULE = re.compile(r"^module\s.*?^endmodule", re.S | re.M)


def instances(text, start=0, end=None):
    for match in INSTANCE.finditer(text, start, len(text) if end is None else end):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        yield match, pins


def is_buffer(cell):
    return re.match(r"sky130_fd_sc_hd__(clk)?buf_\d+$", cell) or cell.startswith("sky130_fd_sc_hd__dlygate")


def is_flop(cell):
    return re.match(r"sky130_fd_sc_hd__s?dfxtp_\d+$", cell)


def replace_pin(match, pin, net):
    body = match.group(0)
    if net.startswith("\\"):
        net += " "
    new, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", body)
    if count != 1:
        raise SystemExit(f"mutate: pin {pin} of {match.group(2).strip()} not found")
    return new


def flop_behind(text, port):
    """The flop that drives a net of this name, through buffers, in any module."""
    for module in MODULE.finditer(text):
        drivers = {}
        for match, pins in instances(text, module.start(), module.end()):
            for pin in ("X", "Q"):
                if pin in pins:
                    drivers[pins[pin]] = (match, pins)
        net = port
        while net in drivers:
            match, pins = drivers[net]
            if is_flop(match.group(1)):
                return match, pins
            if not is_buffer(match.group(1)):
                break
            net = pins["A"]
    raise SystemExit(f"mutate: no flop found behind {port}")


def hold_output(text, port):
    match, pins = flop_behind(text, port)
    print(f"mutate: {match.group(2).strip()} drives {port}, its D now takes its own Q ({pins['Q']})")
    return text[:match.start()] + replace_pin(match, "D", pins["Q"]) + text[match.end():]


def break_chain(text, instance):
    """Moves one SCD pin to its predecessor's SCD net, so that flop drops out of the chain."""
    flops = []
    drivers = {}
    for match, pins in instances(text):
        if match.group(1).startswith("sky130_fd_sc_hd__sdfxtp"):
            flops.append((match, pins))
        for pin in ("X", "Q"):
            if pin in pins:
                drivers[pins[pin]] = (match, pins)
    if not flops:
        raise SystemExit("mutate: no scan flops in the netlist")

    def scan_source(net):
        while net in drivers and is_buffer(drivers[net][0].group(1)):
            net = drivers[net][1]["A"]
        source = drivers.get(net)
        if source and source[0].group(1).startswith("sky130_fd_sc_hd__sdfxtp"):
            return source
        return None

    if instance:
        chosen = [flop for flop in flops if flop[0].group(2).strip() == instance]
        if not chosen:
            raise SystemExit(f"mutate: scan flop {instance} not found")
    else:
        middle = len(flops) // 2
        chosen = flops[middle:] + flops[:middle]
    for match, pins in chosen:
        predecessor = scan_source(pins.get("SCD", ""))
        if predecessor and "SCD" in predecessor[1]:
            net = predecessor[1]["SCD"]
            print(f"mutate: {match.group(2).strip()} SCD moved from {pins['SCD']} to {net}, "
                  f"so {predecessor[0].group(2).strip()} drops out of its chain")
            return text[:match.start()] + replace_pin(match, "SCD", net) + text[match.end():]
    raise SystemExit("mutate: no scan flop is fed by another scan flop")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutation", choices=("break-chain", "hold-output"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--port", default="msg_valid", help="hold-output: output whose flop keeps its value")
    parser.add_argument("--instance", help="break-chain: scan flop whose SCD moves (default one mid-file)")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    if args.mutation == "hold-output":
        text = hold_output(text, args.port)
    else:
        text = break_chain(text, args.instance)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    sys.exit(main())

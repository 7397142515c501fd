#!/usr/bin/env python3
"""Scan flush of a stitched aisrx netlist in Icarus."""

import argparse
import re
import sys
from pathlib import Path

import netsim

CHAINS = 8


def read_chains(path):
    """Chain lengths from the stitching report.

    After '#' comment lines, every line reads CHAIN LENGTH scan_in[CHAIN] scan_out[CHAIN]
    FIRST_FLOP LAST_FLOP, and the port fields are checked against the chain index.
    """
    path = Path(path)
    if not path.is_file():
        raise netsim.CheckError(f"chain report {path} not found")
    lengths = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
            raise netsim.CheckError(f"{where}: expected CHAIN LENGTH ..., found '{line.strip()}'")
        index, length = int(fields[0]), int(fields[1])
        if index >= CHAINS:
            raise netsim.CheckError(f"{where}: chain {index} out of range")
        if index in lengths:
            raise netsim.CheckError(f"{where}: chain {index} given twice")
        if length < 1:
            raise netsim.CheckError(f"{where}: chain {index} is empty")
        ports = fields[2:4]
        if ports and ports != [f"scan_in[{index}]", f"scan_out[{index}]"][:len(ports)]:
            raise netsim.CheckError(f"{where}: chain {index} names ports {' '.join(ports)}")
        lengths[index] = length
    missing = [k for k in range(CHAINS) if k not in lengths]
    if missing:
        raise netsim.CheckError(f"{path}: no length for chain {missing}")
    return [lengths[k] for k in range(CHAINS)]


def count_scan_flops(netlist):
    text = Path(netlist).read_text()
    return len(re.findall(r"^\s*sky130_fd_sc_hd__sdfxtp_\d+\s", text, re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched netlist, top module aisrx")
    parser.add_argument("--chains", required=True, help="chain report from the stitching stage")
    parser.add_argument("--work", help="run directory (default build/netsim/scan_flush/NETLIST)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tail", type=int, default=256, help="shift cycles after the longest chain has filled")
    parser.add_argument("--full-logic", action="store_true",
                        help="simulate the functional logic too (about 10 minutes more)")
    parser.add_argument("--compile-timeout", type=int, default=300)
    parser.add_argument("--run-timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        lengths = read_chains(args.chains)
        print(f"scan_flush: chain lengths {' '.join(str(length) for length in lengths)}")

        # A flop left off every chain still shifts cleanly, so this is a note only.
        flops = count_scan_flops(args.netlist) if Path(args.netlist).is_file() else 0
        if flops and flops != sum(lengths):
            print(f"scan_flush: note, the netlist has {flops} scan flops and the chains hold {sum(lengths)}")

        work = netsim.work_dir("scan_flush", args.netlist, args.work)
        image, compile_seconds = netsim.compile_netlist(
            work, "scan_flush_tb.sv", "scan_flush_tb", args.netlist, args.compile_timeout,
            shift_only=not args.full_logic)
        print(f"scan_flush: compiled in {compile_seconds:.0f} s")

        plusargs = [f"+length{k}={length}" for k, length in enumerate(lengths)]
        plusargs += [f"+seed={args.seed}", f"+tail={args.tail}"]
        status, output, run_seconds = netsim.simulate(work, image, plusargs, args.run_timeout)
    except netsim.CheckError as error:
        netsim.finish("scan_flush", False, str(error))

    for line in output.splitlines():
        if line.startswith("scan_flush:") or "FATAL" in line or "ERROR" in line:
            print(line)
    print(f"scan_flush: simulated in {run_seconds:.0f} s (log {work / 'run.log'})")

    # Icarus returns 0 on $finish, so the verdict also needs the testbench's own line.
    passed = status == 0 and "scan_flush: PASS" in output and "scan_flush: FAIL" not in output
    if passed:
        netsim.finish("scan_flush", True, f"{CHAINS} chains, {sum(lengths)} flops")
    if status != 0:
        netsim.finish("scan_flush", False, netsim.describe_status(status))
    netsim.finish("scan_flush", False, "see the chain lines above")


if __name__ == "__main__":
    sys.exit(main())

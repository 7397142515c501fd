#!/usr/bin/env python3
"""Four-state reset check of an aisrx netlist in Icarus."""

import argparse
import sys

import netsim


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized or placed netlist, top module aisrx")
    parser.add_argument("--work", help="run directory (default build/netsim/four_state/NETLIST)")
    parser.add_argument("--reset-cycles", type=int, default=8,
                        help="cycles of its own clock that each reset port is held low")
    parser.add_argument("--check-cycles", type=int, default=600, help="clk cycles watched after the release")
    parser.add_argument("--compile-timeout", type=int, default=300)
    parser.add_argument("--run-timeout", type=int, default=300)
    args = parser.parse_args()

    try:
        work = netsim.work_dir("four_state", args.netlist, args.work)
        image, compile_seconds = netsim.compile_netlist(
            work, "four_state_tb.sv", "four_state_tb", args.netlist, args.compile_timeout)
        print(f"four_state: compiled in {compile_seconds:.0f} s")
        plusargs = [f"+reset_cycles={args.reset_cycles}", f"+check_cycles={args.check_cycles}"]
        status, output, run_seconds = netsim.simulate(work, image, plusargs, args.run_timeout)
    except netsim.CheckError as error:
        netsim.finish("four_state", False, str(error))

    for line in output.splitlines():
        if line.startswith("four_state:") or "FATAL" in line or "ERROR" in line:
            print(line)
    print(f"four_state: simulated in {run_seconds:.0f} s (log {work / 'run.log'})")

    passed = status == 0 and "four_state: PASS" in output and "four_state: FAIL" not in output
    if passed:
        netsim.finish("four_state", True, f"{args.check_cycles} clk cycles after reset")
    if status != 0:
        netsim.finish("four_state", False, netsim.describe_status(status))
    netsim.finish("four_state", False, "control outputs unknown after reset")


if __name__ == "__main__":
    sys.exit(main())

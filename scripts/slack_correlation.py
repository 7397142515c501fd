#!/usr/bin/env python3
"""Compares global-route slack with routed, extracted slack on the worst setup endpoints.

Reads the endpoint lists that the flow writes after global routing (grt_endpoints.txt, the 500
worst) and after extraction (route_endpoints.txt, the same endpoints). The target is that 90%
of them agree within 0.4 ns. Exits 1 on a miss and 2 on a missing or unreadable list.
"""

import argparse
import sys
from pathlib import Path


def read_list(path):
    if not Path(path).is_file():
        print(f"slack_correlation: {path} is missing")
        sys.exit(2)
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            print(f"slack_correlation: {path}:{number} is not 'endpoint slack'")
            sys.exit(2)
        try:
            slacks[fields[0]] = float(fields[1])
        except ValueError:
            slacks[fields[0]] = None
    if not slacks:
        print(f"slack_correlation: {path} is empty")
        sys.exit(2)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grt", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--window", type=float, default=0.4)
    parser.add_argument("--share", type=float, default=0.9)
    args = parser.parse_args()

    early = read_list(args.grt)
    late = read_list(args.routed)
    unmatched = [name for name in early if late.get(name) is None]
    if unmatched:
        print(f"slack_correlation: {len(unmatched)} endpoints have no routed slack, first {unmatched[0]}")
        sys.exit(2)
    differences = sorted(late[name] - early[name] for name in early)
    inside = sum(1 for value in differences if abs(value) <= args.window)
    share = inside / len(differences)
    middle = differences[len(differences) // 2]
    print(f"{len(differences)} endpoints: routed minus global-route slack from {differences[0]:+.3f} "
          f"to {differences[-1]:+.3f} ns, median {middle:+.3f} ns")
    print(f"{inside} of {len(differences)} ({100 * share:.1f}%) within {args.window} ns")
    if share < args.share:
        print(f"CORRELATION FAIL: under {100 * args.share:.0f}% within {args.window} ns")
        sys.exit(1)
    print("CORRELATION PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Holds each stage's setup WNS less its margin against the routed WNS.

A stage's margin is sized right when its WNS less the margin is no more optimistic than the
routed, extracted WNS. Reads flow/margins.tcl and the stage reports (stage_NAME.txt) that the
flow writes; exits 1 on a miss and 2 when a report is missing or unreadable.
"""

import argparse
import re
import sys
from pathlib import Path

STAGES = ["synth", "place", "cts", "grt"]


def read_margins(path):
    text = Path(path).read_text()
    body = re.search(r"set ::aisrx_setup_margins \{(.*?)\}", text, re.S)
    if not body:
        sys.exit(f"check_margins: no margins in {path}")
    pairs = body.group(1).split()
    return {pairs[i]: float(pairs[i + 1]) for i in range(0, len(pairs), 2)}


def read_stage(reports, stage):
    path = Path(reports) / f"stage_{stage}.txt"
    if not path.is_file():
        print(f"check_margins: {path} is missing")
        sys.exit(2)
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value.strip()
    try:
        return float(values["setup_wns_ns"])
    except (KeyError, ValueError):
        print(f"check_margins: {path} has no setup_wns_ns")
        sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--margins", default="flow/margins.tcl")
    parser.add_argument("--reports", required=True)
    parser.add_argument("--routed", default="route", help="stage report of the routed design")
    args = parser.parse_args()

    margins = read_margins(args.margins)
    routed = read_stage(args.reports, args.routed)
    print(f"{'stage':8}{'WNS ns':>10}{'margin':>10}{'less margin':>14}{'routed':>10}  verdict")
    missed = []
    for stage in STAGES:
        if stage not in margins:
            print(f"check_margins: no margin for {stage}")
            sys.exit(2)
        wns = read_stage(args.reports, stage)
        predicted = wns - margins[stage]
        verdict = "ok" if predicted <= routed + 1e-6 else "OPTIMISTIC"
        if verdict != "ok":
            missed.append(stage)
        print(f"{stage:8}{wns:10.3f}{margins[stage]:10.3f}{predicted:14.3f}{routed:10.3f}  {verdict}")
    if missed:
        print(f"MARGINS FAIL: {', '.join(missed)} predict a better WNS than routing gave")
        sys.exit(1)
    print("MARGINS PASS")


if __name__ == "__main__":
    main()

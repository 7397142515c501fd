#!/usr/bin/env python3
"""Floorplan of aisrx from the SRAM LEFs, LANES and the unit areas of the first synthesis."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.46
ASPECT = 1.4
REGION_DENSITY_MAX = 0.55
KEEPOUT = 8.0
GAP_MIN = 40.0
GAP = 60.0
# Row S gaps carry the scratch banks' port 1 read data (33 pins a bank) from the south channel up
# to the lanes, with the side pins of both neighbours: up to 79 nets between the two banks. At
# 2.26 vertical tracks a um (met2 and met4 after global routing's derating) and half of them
# used, that is 70 um between the 8 um keep-outs. Run 012's 60 um gaps overflowed by 70 gcells.
GAP_S = 90.0
# Row M separates channel A from channel B, and every wire between them crosses it. Run 005
# (60 um gaps) overflowed 23,304 gcells in global routing, most of them on vertical wires over
# row M, so its gaps are wider and carry those wires. At 150 um, run 031's first global route
# still put vertical wires over the middle bank where channel A's and B's wiring meet, and 250 um
# took the same netlist's first global route from 6,624 to 4,275 gcells of overflow. At 300 um the
# east pocket shrinks to 81 um and the east end overflowed more (run 032).
GAP_M = 250.0
# Channel A runs the width of the core between rows N and M, and carries the ring banks' buses
# to the FFT and the canceller. At 171 um in run 005 its horizontal wires spilled over both
# rows in global routing, so it is never shorter than this.
CHANNEL_A_MIN = 320.0
SOUTH_MIN = 40.0
# Rows under a bank's south read port for its output buffers
BAND_ROWS = 2
POCKET_MIN = 40.0
MARGIN = 10.0
PIN_PITCH_TRACKS = 2
MET3_PITCH = 0.68

# SRAM tops below row N land 0.8 um above a multiple of 6.9 um, where global routing stayed clean.
TOP_GRID = 6.9
TOP_OFFSET = 0.8

BIG = "sky130_sram_2kbyte_1rw1r_32x512_8"
SMALL = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Unit instances by channel: A between rows N and M, B between rows M and S, east beside row S
REGION_OF_UNIT = {
    "u_capture": "A", "u_ring": "A", "u_fft": "A", "u_canceller": "A", "u_decoder": "A",
    "u_spectrum": "B", "u_refcand": "B", "g_lane": "B",
    "u_sched": "east", "u_regs": "east", "u_msgout": "east", "u_core_reset": "east", "u_axi_reset": "east",
}

# Each side of a macro in R0 moves here under an orientation.
TURN = {
    "R0": {"N": "N", "S": "S", "E": "E", "W": "W"},
    "MX": {"N": "S", "S": "N", "E": "E", "W": "W"},
    "MY": {"N": "N", "S": "S", "E": "W", "W": "E"},
    "R180": {"N": "S", "S": "N", "E": "W", "W": "E"},
    "R90": {"N": "W", "W": "S", "S": "E", "E": "N"},
    "R270": {"N": "E", "E": "S", "S": "W", "W": "N"},
}


class Failure(Exception):
    pass


def snap(value, grid, up=False):
    steps = value / grid
    return round((math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)) * grid, 3)


def read_macro(lef):
    """Size and the R0 side of each pin group, read from the macro's LEF."""
    text = lef.read_text()
    name = re.search(r"^MACRO (\S+)", text, re.M)[1]
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())
    sides = {}
    for pin, body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", text, re.M | re.S):
        rect = re.search(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", body)
        if not rect or "USE POWER" in body or "USE GROUND" in body:
            continue
        x1, y1, x2, y2 = map(float, rect.groups())
        distance = {"W": x1, "E": width - x2, "S": y1, "N": height - y2}
        group = re.sub(r"\[\d+\]$", "", pin)
        sides.setdefault(group, []).append(min(distance, key=distance.get))
    facing = {group: max(set(found), key=found.count) for group, found in sides.items()}
    return {"name": name, "width": width, "height": height, "sides": facing,
            "pin_sides": sorted(set(side for found in sides.values() for side in found))}


def port_bits(netlist):
    """Bits of each port of the top module, from the synthesized netlist."""
    text = Path(netlist).read_text()
    top = re.search(r"^module aisrx\(.*?^endmodule", text, re.M | re.S)
    if not top:
        raise Failure(f"no module aisrx in {netlist}")
    bits = {}
    for _, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", top[0], re.M):
        bits[name] = abs(int(high or 0) - int(low or 0)) + 1
    if not bits:
        raise Failure(f"no ports of aisrx found in {netlist}")
    return bits


def site(tech_lef):
    text = Path(tech_lef).read_text()
    width, height = re.search(r"SITE unithd\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S).groups()
    return float(width), float(height)


def flop_areas(liberty):
    text = Path(liberty).read_text()
    areas = {}
    for cell in ("dfxtp_1", "dfxtp_2", "dfxtp_4", "sdfxtp_1", "sdfxtp_2", "sdfxtp_4"):
        match = re.search(rf'cell \("sky130_fd_sc_hd__{cell}"\) \{{.*?area : ([\d.]+)', text, re.S)
        if not match:
            raise Failure(f"no area for {cell} in {liberty}")
        areas[cell] = float(match[1])
    return areas


def unit_areas(stat, liberty):
    """Cell area of each top-level unit with scan flops, from the hierarchical synthesis report."""
    text = Path(stat).read_text()
    scan = flop_areas(liberty)
    units = {}
    sections = re.findall(r"^=== (\S+) ===\n(.*?)Chip area for module '\\?(\S+)': ([\d.]+)", text, re.M | re.S)
    if not sections:
        raise Failure(f"{stat} has no module areas; is SYNTH_HIERARCHICAL = 1?")
    for module, body, _, area in sections:
        path = module.split("$", 1)[1] if "$" in module else module
        parts = path.split(".")
        unit = parts[1] if len(parts) > 1 else "top"
        unit = "g_lane" if unit.startswith("g_lane") else unit
        # Macros count apart; a wrapper's local area holds its SRAM.
        extra = -sum(float(value) for value in re.findall(r"^\s*\d+\s+([\d.E+]+)\s+sky130_sram_\S+\s*$", body, re.M))
        for drive in ("1", "2", "4"):
            for count in re.findall(rf"^\s*(\d+)\s+[\d.Ee+-]+\s+sky130_fd_sc_hd__dfxtp_{drive}\s*$", body, re.M):
                extra += int(count) * (scan[f"sdfxtp_{drive}"] - scan[f"dfxtp_{drive}"])
        units[unit] = units.get(unit, 0.0) + float(area) + extra
    return units


def rows_of(lanes):
    """Macros west to east in each row, turned so that port 0 faces the unit using it and a
    tied-off port 1 side faces the core edge at the west end."""
    # A scratch bank uses both ports. Port 0 has 42 pins in use on its R0 south side (dout0 is
    # unread) and port 1 has 34 on its north side, so MX turns the larger set toward the lanes
    # in channel B and leaves dout1, clk1 and addr1[0] on the south channel.
    scratch_turn = "R90" if lanes >= 3 else "MX"
    return {
        "N": [("ring1", BIG, r"^u_ring\W+g_bank\W+1\W", "MY"),
              ("ring2", BIG, r"^u_ring\W+g_bank\W+2\W", "R0"),
              ("ring3", BIG, r"^u_ring\W+g_bank\W+3\W", "R0")],
        "M": [("ring0", BIG, r"^u_ring\W+g_bank\W+0\W", "R180"),
              ("spectrum0", BIG, r"^u_spectrum\W+g_bank\W+0\W", "MX"),
              ("spectrum1", BIG, r"^u_spectrum\W+g_bank\W+1\W", "R180")],
        "S": [("refcand", BIG, r"^u_refcand\W", "R180")]
             + [(f"scratch{lane}", SMALL, rf"^g_lane\W+{lane}\W+u_lane\W+u_scratch\W", scratch_turn)
                for lane in range(lanes)],
    }


def rows_width(macros, members, gap):
    sizes = [placed_size(macros[master], orient)[0] for _, master, _, orient in members]
    return sum(sizes) + gap * (len(sizes) - 1)


def placed_size(macro, orient):
    if orient in ("R90", "R270"):
        return macro["height"], macro["width"]
    return macro["width"], macro["height"]


def pin_span(ports, pattern, pitch):
    """Edge length that the matching pins need at PIN_PITCH_TRACKS tracks apart."""
    count = sum(bits for name, bits in ports.items() if re.match(pattern, name))
    return count, count * PIN_PITCH_TRACKS * pitch


def plan(macros, lanes, units, site_size, ports, core_size=None):
    site_width, row_height = site_size
    rows = rows_of(lanes)
    cells = sum(units.values())
    area_of = {"A": 0.0, "B": 0.0, "east": 0.0}
    for unit, area in units.items():
        area_of[REGION_OF_UNIT.get(unit, "east")] += area
    macro_area = sum(macros[master]["width"] * macros[master]["height"] for row in rows.values() for _, master, _, _ in row)

    heights = {row: max(placed_size(macros[master], orient)[1] for _, master, _, orient in rows[row]) for row in rows}

    if core_size:
        # The outline declared at RTL freeze
        width, height = snap(core_size[0], site_width, up=True), snap(core_size[1], row_height, up=True)
        layout = arrange(macros, rows, heights, width, height, area_of, site_size, ports)
    else:
        # Core area from the utilization target, with the hard keep-outs found by iteration
        hard = 0.0
        for _ in range(20):
            core = cells / UTILIZATION + macro_area + hard
            height = snap(math.sqrt(core / ASPECT), row_height, up=True)
            width = snap(height * ASPECT, site_width, up=True)
            layout = arrange(macros, rows, heights, width, height, area_of, site_size, ports)
            if abs(layout["hard_area"] - hard) < 1.0:
                break
            hard = layout["hard_area"]

    # Row M ends in a keep-out strip at the east edge, row S in the east region
    for row, limit in (("N", width), ("M", width - KEEPOUT), ("S", width - KEEPOUT - GAP_MIN)):
        needed = rows_width(macros, rows[row], GAP_MIN)
        if needed > limit:
            raise Failure(f"row {row} needs {needed:.1f} um with {GAP_MIN:.0f} um gaps, the core is {width:.1f} um wide")

    layout.update(cells_um2=round(cells, 1), macro_um2=round(macro_area, 1), core_width=width, core_height=height,
                  units={unit: round(area, 1) for unit, area in sorted(units.items())}, lanes=lanes)
    placeable = width * height - macro_area - layout["hard_area"]
    layout["utilization"] = round(cells / placeable, 4)
    layout["problems"] = [f"region {name} would be {100 * region['density']:.1f}% dense, above {100 * REGION_DENSITY_MAX:.0f}%"
                          for name, region in layout["regions"].items()
                          if name not in ("B", "east") and region["density"] > REGION_DENSITY_MAX]
    return layout


def row_gaps(macros, members, width, edge, most=GAP):
    """Gap between the macros of a row, at most MOST, and the pocket left at its east end."""
    used = sum(placed_size(macros[master], orient)[0] for _, master, _, orient in members)
    gap = min(most, (width - edge - used) / (len(members) - 1))
    return gap, width - used - gap * (len(members) - 1)


def arrange(macros, rows, heights, width, height, area_of, site_size, ports):
    site_width, row_height = site_size
    channels = height - sum(heights.values())

    # Row N keeps its gaps at GAP and row M at GAP_M; what is left of the width is a pocket at the east end,
    # which joins channel A when it is wide enough to hold a strap pair, else it is blocked.
    gap_n, pocket_n = row_gaps(macros, rows["N"], width, 0.0)
    gap_m, pocket_m = row_gaps(macros, rows["M"], width, KEEPOUT, GAP_M)
    def pocket_free(row, pocket):
        return max(pocket - KEEPOUT, 0.0) * heights[row] if pocket >= POCKET_MIN else 0.0

    # Row N's pocket opens onto channel A, row M's onto both, and it is counted with B,
    # whose lanes and decoder are the larger share.
    east_width = width - rows_width(macros, rows["S"], GAP_S) - KEEPOUT
    east_free = max(east_width, 0.0) * heights["S"] + pocket_free("M", pocket_m)
    pocket_a = pocket_free("N", pocket_n)

    # Channel heights: A with the pockets, and B with the east region beside it, at one density.
    # The south edge channel gets its minimum and the rounding.
    keepout_rows = 2 * KEEPOUT
    share = channels - SOUTH_MIN - 2 * keepout_rows
    if share <= 0:
        raise Failure(f"the macro rows leave {channels:.1f} um for channels, less than the minimum")
    total = area_of["A"] + area_of["B"] + area_of["east"]
    open_a = (area_of["A"] * (width * share + east_free + pocket_a) / total - pocket_a) / width
    # The channelizer pins enter channel A from the west, and it is never shorter than they need.
    _, west_span = pin_span(ports, r"ch_", MET3_PITCH)
    open_a = max(open_a, west_span, CHANNEL_A_MIN - keepout_rows)
    channel_a = snap(keepout_rows + min(open_a, share), row_height, up=True)
    channel_b = snap(keepout_rows + share - (channel_a - keepout_rows), row_height)
    south = height - sum(heights.values()) - channel_a - channel_b

    # Die coordinates. The core sits on the site grid, and row N is flush with its top edge
    # because a sliver of rows above it would get no taps; the other rows follow the top grid.
    x0 = snap(MARGIN, site_width, up=True)
    y0 = snap(MARGIN, row_height, up=True)
    y1 = round(y0 + height, 3)
    core = (x0, y0, round(x0 + width, 3), y1)
    bottoms = {"S": y0 + south}
    bottoms["M"] = bottoms["S"] + heights["S"] + channel_b
    bottoms["N"] = y1 - heights["N"]

    placed = []
    for row, members in rows.items():
        gap = {"N": gap_n, "M": gap_m, "S": GAP_S}[row]
        x = x0
        for name, master, pattern, orient in members:
            size_x, size_y = placed_size(macros[master], orient)
            x = snap(x, site_width)
            if row == "N":
                y = round(y1 - size_y, 3)
            else:
                y = round(snap(bottoms[row] + heights[row] - TOP_OFFSET, TOP_GRID) + TOP_OFFSET - size_y, 3)
            placed.append({"name": name, "row": row, "master": master, "pattern": pattern, "orient": orient,
                           "box": (x, y, round(x + size_x, 3), round(y + size_y, 3)),
                           "port0": TURN[orient][macros[master]["sides"]["dout0"]],
                           "port1": TURN[orient][macros[master]["sides"]["dout1"]]})
            x += size_x + gap

    # Keep-outs along every macro side with pins, clipped to the core
    hard, soft = [], []
    for macro in placed:
        bx0, by0, bx1, by1 = macro["box"]
        sides = {TURN[macro["orient"]][side] for side in macros[macro["master"]]["pin_sides"]}
        strips = {"N": (bx0, by1, bx1, by1 + KEEPOUT), "S": (bx0, by0 - KEEPOUT, bx1, by0),
                  "E": (bx1, by0, bx1 + KEEPOUT, by1), "W": (bx0 - KEEPOUT, by0, bx0, by1)}
        macro["keepout_sides"] = []
        for side in sorted(sides):
            box = clip(strips[side], core)
            if box[2] - box[0] > 0.5 and box[3] - box[1] > 0.5:
                hard.append([round(value, 3) for value in box])
                macro["keepout_sides"].append(side)

    # The gaps between macros carry the side pins' wiring. The placer would fill them and the
    # routes would then overflow at their mouths, so they get soft blockages.
    for row in rows:
        members = [macro for macro in placed if macro["row"] == row]
        for west, east in zip(members, members[1:]):
            left, right = west["box"][2] + KEEPOUT, east["box"][0] - KEEPOUT
            bottom, top = max(west["box"][1], east["box"][1]), min(west["box"][3], east["box"][3])
            if right - left > 0.5:
                soft.append([round(left, 3), round(bottom, 3), round(right, 3), round(top, 3)])

    # A pocket too narrow for a tap and a strap pair is blocked
    for row, pocket in (("N", pocket_n), ("M", pocket_m)):
        last = [macro for macro in placed if macro["row"] == row][-1]["box"]
        if 0.5 < pocket < POCKET_MIN:
            hard.append([last[2], last[1], core[2], last[3]])

    hard_area = union_area(hard)

    # The south channel carries the scratch banks' south pins around the banks to the lanes.
    # Run 010's placer filled it with 3,592 lane 0 datapath cells, and its global route
    # overflowed there, so the channel under row S is kept free of cells.
    # A bank smaller than the row's tallest stands higher, and the strip under it joins the
    # channel, except for a band of rows just under its keep-out where a read port faces south:
    # the band holds a buffer for each of that port's outputs (flow/tapcell.tcl). Without it
    # the nearest rows lay beside the bank, and the read data wires to them reached 103 fF
    # at ss in run 019 against the SRAM view's 27.56 fF.
    row_s = [macro for macro in placed if macro["row"] == "S"]
    channel_top = min(macro["box"][1] for macro in row_s) - KEEPOUT
    channels = [[core[0], core[1], round(row_s[-1]["box"][2] + KEEPOUT, 3), round(channel_top, 3)]]
    bands = []
    for macro in row_s:
        top = macro["box"][1] - KEEPOUT
        if top > channel_top + 0.5:
            bottom = top
            if "S" in (macro["port0"], macro["port1"]):
                band_top = core[1] + math.floor((top - core[1]) / row_height + 1e-6) * row_height
                band_bottom = band_top - BAND_ROWS * row_height
                if band_bottom >= channel_top - 1e-6:
                    bands.append([macro["box"][0], round(band_bottom, 3), macro["box"][2], round(band_top, 3), macro["name"]])
                    bottom = band_bottom
            if bottom > channel_top + 0.5:
                channels.append([macro["box"][0], round(channel_top, 3), macro["box"][2], round(bottom, 3)])

    def region(boxes, cell_area):
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        free = area - sum(union_area([clip(other, box) for other in hard]) for box in boxes)
        return {"boxes": [[round(value, 3) for value in box] for box in boxes], "placeable_um2": round(free, 1),
                "cells_um2": round(cell_area, 1), "density": round(cell_area / free, 4) if free > 0 else 9.9}

    last_n = [macro for macro in placed if macro["row"] == "N"][-1]["box"]
    last_m = [macro for macro in placed if macro["row"] == "M"][-1]["box"]
    last_s = [macro for macro in placed if macro["row"] == "S"][-1]["box"]
    a_boxes = [(core[0], bottoms["M"] + heights["M"], core[2], bottoms["N"])]
    b_boxes = [(core[0], bottoms["S"] + heights["S"], core[2], bottoms["M"])]
    if pocket_n >= POCKET_MIN:
        a_boxes.append((last_n[2], last_n[1], core[2], last_n[3]))
    if pocket_m >= POCKET_MIN:
        b_boxes.append((last_m[2], last_m[1], core[2], last_m[3]))
    east_box = (last_s[2], bottoms["S"], core[2], bottoms["S"] + heights["S"])
    south_box = (core[0], core[1], core[2], bottoms["S"])
    if east_box[2] - east_box[0] < POCKET_MIN:
        raise Failure(f"row S leaves {east_box[2] - east_box[0]:.1f} um for the east region")
    regions = {"A": region(a_boxes, area_of["A"]), "B": region(b_boxes, area_of["B"]),
               "east": region([east_box], area_of["east"]), "south": region([south_box], 0.0)}

    # Channel B and the east region touch, and the placer shares them out, so their density is judged together.
    joined = {key: regions["B"][key] + regions["east"][key] for key in ("placeable_um2", "cells_um2")}
    regions["B+east"] = dict(joined, boxes=[], density=round(joined["cells_um2"] / joined["placeable_um2"], 4))

    # Pins: channelizer west within channel A, the other interfaces east beside row S and
    # channel B, test south under the east region
    pins = {
        "west": {"names": "ch_*", "range": [a_boxes[0][1] + KEEPOUT, a_boxes[0][3] - KEEPOUT]},
        "east": {"names": "s_axi_* irq msg_* clk aclk rst_n aresetn", "range": [east_box[1], b_boxes[0][3] - KEEPOUT]},
        "south": {"names": "test_mode scan_en scan_in* scan_out*", "range": [east_box[0] + KEEPOUT, core[2] - KEEPOUT]},
    }

    return {"die": [0.0, 0.0, round(core[2] + x0, 3), round(y1 + y0, 3)], "core": list(core),
            "macros": placed, "hard": hard, "soft": soft, "channel_blockages": channels, "buffer_bands": bands,
            "hard_area": round(hard_area, 1),
            "unit_regions": {unit: ["B", "east"] if region in ("B", "east") else [region] for unit, region in REGION_OF_UNIT.items()},
            "regions": regions, "pins": pins,
            "channels": {"A": channel_a, "B": channel_b, "south": round(south, 3),
                         "gap_N": round(gap_n, 3), "gap_M": round(gap_m, 3), "gap_S": GAP_S,
                         "pocket_N": round(pocket_n, 3), "pocket_M": round(pocket_m, 3),
                         "east": round(east_box[2] - east_box[0], 3)}}


def clip(box, window):
    return (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))


def union_area(boxes):
    boxes = [box for box in boxes if box[2] > box[0] and box[3] > box[1]]
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    total = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and box[2] >= x1 and box[1] <= y0 and box[3] >= y1 for box in boxes):
                total += (x1 - x0) * (y1 - y0)
    return total


def write_tcl(layout, path):
    lines = ["# Generated by flow/floorplan.py", "", f"set ::aisrx_keepout {KEEPOUT}"]
    lines.append("set ::aisrx_macros {")
    for macro in layout["macros"]:
        x, y = macro["box"][:2]
        lines.append(f"    {{{macro['name']} {macro['master']} {{{macro['pattern']}}} {x} {y} {macro['orient']}}}")
    lines.append("}")
    lines.append("set ::aisrx_hard_blockages {")
    lines += [f"    {{{' '.join(str(value) for value in box)}}}" for box in layout["hard"]]
    lines.append("}")
    lines.append("set ::aisrx_channel_blockages {")
    lines += [f"    {{{' '.join(str(value) for value in box)}}}" for box in layout["channel_blockages"]]
    lines.append("}")
    lines.append("set ::aisrx_buffer_bands {")
    lines += [f"    {{{' '.join(str(value) for value in band)}}}" for band in layout["buffer_bands"]]
    lines.append("}")
    lines.append("set ::aisrx_soft_blockages {")
    lines += [f"    {{{' '.join(str(value) for value in box)}}}" for box in layout["soft"]]
    lines.append("}")
    lines.append("set ::aisrx_pin_regions {")
    for edge, spec in layout["pins"].items():
        low, high = spec["range"]
        lines.append(f"    {{{edge} {{{spec['names']}}} {low:.3f} {high:.3f}}}")
    lines.append("}")
    path.write_text("\n".join(lines) + "\n")


def report(layout):
    print(f"cells {layout['cells_um2'] / 1e6:.4f} mm2 with scan flops, macros {layout['macro_um2'] / 1e6:.4f} mm2, "
          f"hard keep-outs {layout['hard_area'] / 1e6:.4f} mm2")
    print(f"core {layout['core_width']:.2f} x {layout['core_height']:.2f} um, utilization {100 * layout['utilization']:.1f}% of the placeable area")
    for name, value in layout["channels"].items():
        print(f"  {name:10s} {value:8.2f} um")
    for name, region in layout["regions"].items():
        print(f"  region {name:6s} {region['cells_um2'] / 1e3:8.1f} of {region['placeable_um2'] / 1e3:8.1f} k um2, {100 * region['density']:.1f}%")
    for macro in layout["macros"]:
        print(f"  {macro['name']:10s} {macro['orient']:4s} at {macro['box'][0]:8.2f} {macro['box'][1]:8.2f}, "
              f"port 0 faces {macro['port0']}, port 1 faces {macro['port1']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, type=Path, help="SRAM LEFs")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--stat", required=True, help="synth_stat.txt of a hierarchical synthesis")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty for the scan flop areas")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the port widths")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--core", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="fixed core size in um (the outline declared at RTL freeze); without it the core follows UTILIZATION")
    parser.add_argument("--out", type=Path, required=True, help="folder for floorplan.tcl, floorplan.mk and floorplan.json")
    args = parser.parse_args()

    try:
        macros = {macro["name"]: macro for macro in map(read_macro, args.lef)}
        missing = {BIG, SMALL} - macros.keys()
        if missing:
            raise Failure(f"no LEF for {', '.join(sorted(missing))}")
        units = unit_areas(args.stat, args.liberty)
        layout = plan(macros, args.lanes, units, site(args.tech_lef), port_bits(args.netlist), args.core)
    except (Failure, OSError) as error:
        sys.exit(f"floorplan: {error}")

    report(layout)
    if layout["problems"]:
        sys.exit("floorplan: " + "; ".join(layout["problems"]))

    args.out.mkdir(parents=True, exist_ok=True)
    write_tcl(layout, args.out / "floorplan.tcl")
    (args.out / "floorplan.json").write_text(json.dumps(layout, indent=1) + "\n")
    die, core = layout["die"], layout["core"]
    (args.out / "floorplan.mk").write_text(
        f"export DIE_AREA = {' '.join(f'{value:.3f}' for value in die)}\n"
        f"export CORE_AREA = {' '.join(f'{value:.3f}' for value in core)}\n")



if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Technology set-up for the aisrx flow, generated from the installed sky130 kit."""

import argparse
import bisect
import os
import re
import sys
from pathlib import Path

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A"
CELLS = PDK / "libs.ref/sky130_fd_sc_hd"
SRAMS = PDK / "libs.ref/sky130_sram_macros"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd"
PREFIX = "sky130_fd_sc_hd__"

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
CORNERS = {"slow": "ss_100C_1v60", "typical": "tt_025C_1v80", "fast": "ff_n40C_1v95"}
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
MAGIC_CUTS = {"mcon": "mcon", "m2c": "via", "m3c": "via2", "via3": "via3", "via4": "via4"}

CTS_BUFFERS = ["clkbuf_2", "clkbuf_4", "clkbuf_8"]
CTS_ROOT = "clkbuf_16"
HOLD_BUFFERS = ["dlygate4sd1_1", "dlygate4sd2_1", "dlygate4sd3_1", "buf_1", "buf_2"]
TAP = "tapvpwrvgnd_1"
TIE = "conb_1"
FILLERS = ["fill_1", "fill_2", "fill_4", "fill_8"]
DIODE = "diode_2"

# Every register must map to dfxtp, whose scan twin sdfxtp scan_replace swaps in, so the
# flops with reset, set, enable or QN go. Tristates and metal delay lines have no use here.
# The lockup latch dlxtn stays available.
EXTRA_DONT_USE = ["ebufn_*", "einvn_*", "einvp_*", "dlymetal6s*", "clkdlybuf4s*",
                  "dlrb*", "dlrt*", "dlxb*", "dlxtp_1", "sdfb*", "sdfr*", "sdfs*", "sdfx*",
                  "sedf*", "edf*", "dfb*", "dfr*", "dfs*", "dfxbp_*", "fah*", "probe*", "lpflow_*"]


def cell_names():
    text = (CELLS / f"lib/{PREFIX}{CORNERS['typical']}.lib").read_text()
    return sorted(set(re.findall(rf'cell\s*\(\s*"?({PREFIX}\w+)"?\s*\)', text)))


def expand(patterns, names):
    found = []
    for pattern in patterns:
        regex = re.compile(PREFIX + pattern.replace("*", ".*") + "$")
        hits = [name for name in names if regex.match(name)]
        if not hits:
            sys.exit(f"techsetup: {pattern} matches no cell of the kit")
        found += hits
    return found


def dont_use(names):
    excluded = (PDK / "libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells").read_text().split()
    chosen = set(excluded) | set(expand(EXTRA_DONT_USE, names))
    chosen -= set(expand(["sdfxtp_*"], names))
    keep = {PREFIX + name for name in CTS_BUFFERS + [CTS_ROOT] + HOLD_BUFFERS + [TAP, TIE, DIODE] + FILLERS}
    if chosen & keep:
        sys.exit(f"techsetup: listed cells are also excluded: {sorted(chosen & keep)}")
    return sorted(chosen)


def rule_tables(corner):
    text = (PDK / f"libs.tech/openlane/rules.openrcx.sky130A.{corner}.calibre").read_text()
    tables = {}
    pattern = r"^Metal (\d) (RESOVER|OVER) (\d+)\s*\nDIST count \d+ width ([\d.]+)\n(.*?)END DIST"
    for metal, kind, under, width, body in re.findall(pattern, text, re.M | re.S):
        rows = [tuple(map(float, line.split())) for line in body.strip().splitlines()]
        tables[(LAYERS[int(metal) - 1], kind, int(under))] = (float(width), rows)
    return tables


def tech_lef_layers():
    text = (PLATFORM / "lef/sky130_fd_sc_hd.tlef").read_text()
    layers = {}
    for name, body in re.findall(r"^LAYER (\w+)\s*\n(.*?)^END \1", text, re.M | re.S):
        if "TYPE ROUTING" in body:
            pitch = float(re.search(r"PITCH ([\d.]+)", body)[1])
            width = float(re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)[1])
            layers[name] = (pitch, width)
    return layers


def interpolate(rows, spacing, column):
    distances = [row[0] for row in rows]
    index = min(max(bisect.bisect_left(distances, spacing), 1), len(rows) - 1)
    (x0, *a), (x1, *b) = rows[index - 1], rows[index]
    share = min(max((spacing - x0) / (x1 - x0), 0.0), 1.0)
    return a[column] + share * (b[column] - a[column])


def layer_rc(corner):
    """kohm/um and pF/um a layer, at the kit's minimum width with both neighbouring tracks taken, over substrate."""
    tables, geometry = rule_tables(corner), tech_lef_layers()
    result = {}
    for layer in LAYERS:
        pitch, width = geometry[layer]
        spacing = pitch - width
        _, resistance_rows = tables[(layer, "RESOVER", 0)]
        _, rows = tables[(layer, "OVER", 0)]
        coupling = interpolate(rows, spacing, 0)
        ground = interpolate(rows, spacing, 1)
        result[layer] = (resistance_rows[0][3], 2 * coupling + ground)
    return result


def via_resistance():
    """kohm a cut, from the extraction section of the kit's Magic technology file."""
    text = (PDK / "libs.tech/magic/sky130A.tech").read_text()
    found = {}
    for magic_name, layer in MAGIC_CUTS.items():
        match = re.search(rf"^\s*contact\s+{magic_name}\s+([\d.]+)", text, re.M)
        if not match:
            sys.exit(f"techsetup: no contact resistance for {magic_name} in sky130A.tech")
        found[layer] = float(match[1]) * 1e-6
    return found


def write_rc(out):
    rc, cuts = layer_rc("max"), via_resistance()
    lines = ["# Slow-corner wire RC from the kit's max extraction rules"]
    for layer, (resistance, capacitance) in rc.items():
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.6e} -capacitance {capacitance:.6e}")
    lines.append("")
    for layer, resistance in cuts.items():
        lines.append(f"set_layer_rc -via {layer} -resistance {resistance:.6e}")
    lines.append("")

    # Estimates before routing use the layer pairs that carry most wire
    signal = [(rc["met2"][i] + rc["met3"][i]) / 2 for i in (0, 1)]
    clock = [(rc["met3"][i] + rc["met4"][i]) / 2 for i in (0, 1)]
    lines.append(f"set_wire_rc -signal -resistance {signal[0]:.6e} -capacitance {signal[1]:.6e}")
    lines.append(f"set_wire_rc -clock -resistance {clock[0]:.6e} -capacitance {clock[1]:.6e}")
    (out / "setRC.tcl").write_text("\n".join(lines) + "\n")
    return rc


def write_sram_views(out):
    views = out / "sram"
    views.mkdir(parents=True, exist_ok=True)
    for macro in MACROS:
        lib = next(SRAMS.glob(f"lib/{macro}_TT_*.lib"))
        text = lib.read_text()

        # No cell drives 0.04 ns, and repair_design stops on it (RSZ-0090). The SDC sets the limit.
        text, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
        if count == 0:
            sys.exit(f"techsetup: {lib.name} no longer has the 0.04 ns pin limit")
        (views / f"{macro}.lib").write_text(text)

        lef = (SRAMS / f"lef/{macro}.lef").read_text()

        # The LEF states no gate area, so nets into the macro escape antenna checks.
        lef, count = re.subn(r"(^\s*PIN \S+\s*\n\s*DIRECTION INPUT ;\s*\n)", r"\1    ANTENNAGATEAREA 0.06 ;\n", lef, flags=re.M)
        if count == 0:
            sys.exit(f"techsetup: no input pin found in {macro}.lef")
        (views / f"{macro}.lef").write_text(lef)


def libraries(corner):
    return [str(CELLS / f"lib/{PREFIX}{CORNERS[corner]}.lib")]


def write_make(out, names):
    def cells(items):
        return " ".join(PREFIX + item for item in items)

    sram = out / "sram"
    lines = [
        f"TECH_DONT_USE = {' '.join(dont_use(names))}",
        f"TECH_CTS_BUFFERS = {cells(CTS_BUFFERS)}",
        f"TECH_CTS_ROOT = {PREFIX}{CTS_ROOT}",
        f"TECH_HOLD_BUFFERS = {cells(HOLD_BUFFERS)}",
        f"TECH_TAP = {PREFIX}{TAP}",
        f"TECH_TIE = {PREFIX}{TIE}",
        f"TECH_FILLERS = {cells(FILLERS)}",
        f"TECH_DIODE = {PREFIX}{DIODE}",
        f"TECH_SLOW_LIBS = {' '.join(libraries('slow'))}",
        f"TECH_TYPICAL_LIBS = {' '.join(libraries('typical'))}",
        f"TECH_FAST_LIBS = {' '.join(libraries('fast'))}",
        f"TECH_SRAM_LIBS = {' '.join(str(sram / f'{macro}.lib') for macro in MACROS)}",
        f"TECH_SRAM_LEFS = {' '.join(str(sram / f'{macro}.lef') for macro in MACROS)}",
        f"TECH_RC = {out / 'setRC.tcl'}",
    ]
    (out / "tech.mk").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/tech", type=Path)
    out = parser.parse_args().out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    names = cell_names()
    rc = write_rc(out)
    write_sram_views(out)
    write_make(out, names)

    print(f"technology set-up in {out}")
    for layer, (resistance, capacitance) in rc.items():
        print(f"  {layer:5s} {resistance * 1e3:8.4f} ohm/um {capacitance * 1e3:7.4f} fF/um")


if __name__ == "__main__":
    main()

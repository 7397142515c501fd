"""Fits per-layer wire RC and via resistance to a routed block's own extraction.

Run with openroad -python scripts/fit_rc.py DB SPEF OUT.tcl. The routed database gives each
signal net's wire length on met1 to met4 and its via count per cut layer; the SPEF gives the
net's total capacitance and the sum of its resistors. A least-squares fit over all nets gives
capacitance and resistance per micron of each layer and resistance per via, written as
set_layer_rc commands in the flow's units (kohm and pF). The fit's error is printed per layer.
"""

import re
import sys
from collections import defaultdict

import numpy as np
import odb

LAYERS = ["met1", "met2", "met3", "met4"]
CUTS = ["mcon", "via", "via2", "via3"]
CUT_BELOW = {"li1": "mcon", "met1": "via", "met2": "via2", "met3": "via3", "met4": "via4"}

db_path, spef_path, out_path = sys.argv[1], sys.argv[2], sys.argv[3]

# Wire lengths and vias by net
db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
geometry = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    lengths = defaultdict(float)
    vias = defaultdict(int)
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                cut = CUT_BELOW.get(via.getBottomLayer().getName())
                if cut in CUTS:
                    vias[cut] += 1
            else:
                layer = shape.layer.getName()
                dx, dy = box.getDX() / unit, box.getDY() / unit
                lengths[layer] += max(dx, dy) - min(dx, dy)
    geometry[net.getName()] = (lengths, vias)
print(f"fit_rc: {len(geometry)} routed signal nets in {db_path}")

# Extracted totals by net
names = {}
extracted = {}
current = None
section = None
with open(spef_path) as spef:
    for line in spef:
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map":
            match = re.match(r"(\*\d+)\s+(\S+)", line)
            if match:
                names[match.group(1)] = match.group(2).replace("\\", "")
                continue
            if line.strip():
                section = None
        if line.startswith("*D_NET"):
            _, key, total = line.split()[:3]
            current = names.get(key, key).replace("\\", "")
            extracted[current] = [float(total), 0.0]
            section = None
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*CAP") or line.startswith("*CONN"):
            section = "other"
        elif line.startswith("*END"):
            current = None
            section = None
        elif section == "res" and current is not None and line.strip():
            fields = line.split()
            if len(fields) >= 4:
                extracted[current][1] += float(fields[3])
print(f"fit_rc: {len(extracted)} extracted nets in {spef_path}")

# Units from the SPEF header
with open(spef_path) as spef:
    header = spef.read(4000)
cap_unit = re.search(r"\*C_UNIT\s+(\S+)\s+(\w+)", header)
res_unit = re.search(r"\*R_UNIT\s+(\S+)\s+(\w+)", header)
if not cap_unit or not res_unit:
    sys.exit("fit_rc: the SPEF header gives no C_UNIT or R_UNIT")
to_pf = float(cap_unit.group(1)) * {"PF": 1.0, "FF": 1e-3}[cap_unit.group(2).upper()]
to_kohm = float(res_unit.group(1)) * {"OHM": 1e-3, "KOHM": 1.0}[res_unit.group(2).upper()]

common = [name for name in geometry if name.replace("\\", "") in extracted]
if len(common) < 1000:
    sys.exit(f"fit_rc: only {len(common)} nets are both routed and extracted")
columns = LAYERS + list(CUTS)
matrix = np.array([[geometry[n][0].get(layer, 0.0) for layer in LAYERS] +
                   [float(geometry[n][1].get(cut, 0)) for cut in CUTS] for n in common])
caps = np.array([extracted[n.replace("\\", "")][0] * to_pf for n in common])
resistances = np.array([extracted[n.replace("\\", "")][1] * to_kohm for n in common])

# Capacitance per micron of each layer, resistance per micron and per via
cap_fit, *_ = np.linalg.lstsq(matrix[:, :len(LAYERS)], caps, rcond=None)
res_fit, *_ = np.linalg.lstsq(matrix, resistances, rcond=None)
cap_error = caps - matrix[:, :len(LAYERS)] @ cap_fit
res_error = resistances - matrix @ res_fit
print(f"fit_rc: {len(common)} nets; capacitance error rms {np.sqrt(np.mean(cap_error ** 2)) * 1e3:.3f} fF "
      f"on a mean of {np.mean(caps) * 1e3:.3f} fF; resistance error rms {np.sqrt(np.mean(res_error ** 2)) * 1e3:.1f} ohm "
      f"on a mean of {np.mean(resistances) * 1e3:.1f} ohm")
if np.any(cap_fit <= 0) or np.any(res_fit[:len(LAYERS)] <= 0):
    sys.exit(f"fit_rc: a fitted value is not positive: C {cap_fit}, R {res_fit}")

lines = [f"# Wire RC fitted to the extraction {spef_path.split('/')[-1]} of {len(common)} nets;",
         "# generated by scripts/fit_rc.py, do not edit"]
for index, layer in enumerate(LAYERS):
    lines.append(f"set_layer_rc -layer {layer} -resistance {res_fit[index]:.6e} -capacitance {cap_fit[index]:.6e}")
for index, cut in enumerate(CUTS):
    value = res_fit[len(LAYERS) + index]
    if value > 0:
        lines.append(f"set_layer_rc -via {cut} -resistance {value:.6e}")
    else:
        lines.append(f"# {cut}: the fit gave {value:.3e} kohm, so the kit's value stands")
open(out_path, "w").write("\n".join(lines) + "\n")
for line in lines[2:]:
    print(line)

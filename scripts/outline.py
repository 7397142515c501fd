"""Outline from a layout's measured standard-cell area: 46% of the placeable area, 1.4:1.

Run with openroad -python scripts/outline.py DB. The cell area counts every placed standard
cell except taps, fill and decap. The placeable area is the core less the macros and the hard
keep-outs of that layout; the die adds the floorplan's 10 um margin on each side, rounded up
as flow/floorplan.py rounds it: to whole sites across (10.12 um) and whole rows up (10.88 um).
"""

import math
import sys

import odb

UTILIZATION = 0.46
ASPECT = 1.4
MARGIN = 10.0
ROW_HEIGHT = 2.72
SITE_WIDTH = 0.46

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / unit / unit


cells = 0.0
macros = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros += area(inst.getBBox())
        continue
    name = master.getName()
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or "__fill" in name or "__decap" in name or "__tap" in name:
        continue
    cells += master.getWidth() * master.getHeight() / unit / unit
hard = sum(area(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft())
if cells <= 0 or macros <= 0:
    sys.exit("outline: no cells or no macros in the database")

core = cells / UTILIZATION + macros + hard
height = math.ceil(math.sqrt(core / ASPECT) / ROW_HEIGHT) * ROW_HEIGHT
width = math.ceil(height * ASPECT / SITE_WIDTH) * SITE_WIDTH
margin_x = math.ceil(MARGIN / SITE_WIDTH) * SITE_WIDTH
margin_y = math.ceil(MARGIN / ROW_HEIGHT) * ROW_HEIGHT
die_width = width + 2 * margin_x
die_height = height + 2 * margin_y
print(f"cell area {cells:,.0f} um2, macros {macros:,.0f} um2, hard keep-outs {hard:,.0f} um2")
print(f"core {width:.2f} x {height:.2f} um ({width * height:,.0f} um2), "
      f"die {die_width:.2f} x {die_height:.2f} um, die_area_um2 {die_width * die_height:,.0f}")

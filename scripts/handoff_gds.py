#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Read the hand-off GDS back and hold it to the LEF abstract.")
parser.add_argument("gds")
parser.add_argument("lef")
parser.add_argument("--map", required=True, help="the platform's layer map, from LEF layers to GDS layers")
parser.add_argument("--keepout", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                    help="keep-out as shares of the die width and height, at the north-east corner")
parser.add_argument("--macro", action="append", default=[], help="a macro cell that the layout must hold")
args = parser.parse_args()

# interconnect layers by GDS number, and the die area's layer and datatype
interconnect = {}
for line in open(args.map):
    fields = line.split()
    if len(fields) == 4 and not line.startswith("#"):
        if fields[0] == "DIEAREA":
            die_area = (int(fields[2]), int(fields[3]))
        elif fields[0] not in ("NAME", "COMP"):
            interconnect[int(fields[2])] = fields[0]

lef = open(args.lef).read()
name = re.search(r"^MACRO (\S+)", lef, re.M).group(1)
width, height = (float(value) for value in re.search(r"^\s*SIZE (\S+) BY (\S+) ;", lef, re.M).groups())

layout = db.Layout()
layout.read(args.gds)
faults = []
tops = layout.top_cells()
if [cell.name for cell in tops] != [name]:
    sys.exit(f"top cells {[cell.name for cell in tops]}, the LEF names {name}")
top = tops[0]
dbu = layout.dbu
print(f"gds: top cell {top.name}, {top.dbbox().width():.3f} x {top.dbbox().height():.3f} um, "
      f"{layout.cells()} cells")

if top.bbox() != db.Box(0, 0, round(width / dbu), round(height / dbu)):
    faults.append(f"outline {top.dbbox()} differs from the LEF's {width} x {height}")

# keep-out as the floorplan rounds it
die_width = round(width / dbu)
die_height = round(height / dbu)
keepout = db.Box(die_width - round(args.keepout[0] * die_width), die_height - round(args.keepout[1] * die_height),
                 die_width, die_height)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) == die_area:
        continue
    shapes = db.RecursiveShapeIterator(layout, top, index, keepout, True)
    count = 0
    while not shapes.at_end():
        count += 1
        shapes.next()
    if count and info.layer in interconnect:
        faults.append(f"{count} shapes on {interconnect[info.layer]} ({info}) inside the keep-out")
    elif count:
        # Wells and implants of the cells along the keep-out are not in the LEF. They are reported for the
        # chip, whose own wells there must keep their spacing.
        inside = db.Region(db.RecursiveShapeIterator(layout, top, index, keepout, True)) & db.Region(keepout)
        depth = max(min(polygon.bbox().width(), polygon.bbox().height()) for polygon in inside.each()) * dbu
        print(f"note: {count} shapes on {info} reach up to {depth:.3f} um into the keep-out")
    if interconnect.get(info.layer) == "TopMetal2" and not top.bbox_per_layer(index).empty():
        faults.append(f"shapes on TopMetal2 ({info})")

for macro in args.macro:
    count = sum(1 for instance in top.each_inst() if instance.cell.name == macro)
    print(f"gds: {count} instances of {macro}")
    if not count:
        faults.append(f"no instance of {macro}")

for fault in faults:
    print(f"FAULT: {fault}")
sys.exit(1 if faults else 0)

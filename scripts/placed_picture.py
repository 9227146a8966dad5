# usage: openroad -python -exit -threads 4 scripts/placed_picture.py DATABASE.odb OUT.png --run NAME
#          [--sdc flow/pimc_func.sdc] [--spef SLOW.spef] [--paths 10] [--fence-database 2_floorplan.odb]
import argparse
import os
import re
import sys

import odb
from klayout import db, lay
from openroad import Design, Tech

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
slow_libs = [
    platform + "/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    pdk + "/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
]

# legend entries and the top-level instances that each one covers
units = [
    ("u_mac0", ["u_mac0"], 0xd02828),
    ("u_mac1", ["u_mac1"], 0xf08c1c),
    ("u_cov_file", ["u_cov_file"], 0x2060c0),
    ("u_seq", ["u_seq"], 0x8c50c0),
    ("u_vectors", ["u_vectors"], 0xd070e0),
    ("u_recip", ["u_recip"], 0x502880),
    ("u_basis_gen", ["u_basis_gen"], 0x30a040),
    ("u_tap_window", ["u_tap_window"], 0xa0c820),
    ("delay lines (u_line_*, u_dl_*)", ["u_line_tx0", "u_line_tx1", "u_line_b3", "u_line_b5",
                                        "u_dl_tx0", "u_dl_tx1", "u_dl_b3", "u_dl_b5"], 0x10b0c8),
    ("u_config, u_reset_sync", ["u_config", "u_reset_sync"], 0x806040),
    ("u_in_ul, u_in_tx0, u_in_tx1", ["u_in_ul", "u_in_tx0", "u_in_tx1"], 0xe060b0),
    ("u_out", ["u_out"], 0x20d0a0),
]
neutral = len(units)
unit_index = {name: index for index, (_, members, _) in enumerate(units) for name in members}


def fail(message):
    sys.exit("placed_picture: " + message)


def top_name(name):
    return re.match(r"[^./\\\[]*", name).group(0)


def centre(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def engine_fence(block, arguments):
    region = block.findRegion("engine")
    if region is None:
        # the fence is lifted before legalization, so later databases take it from the floorplan
        if not os.path.isfile(arguments.fence_database):
            fail(f"no engine region in {arguments.database}, and {arguments.fence_database} is missing")
        fence_database = odb.dbDatabase.create()
        odb.read_db(fence_database, arguments.fence_database)
        region = fence_database.getChip().getBlock().findRegion("engine")
        source = os.path.basename(arguments.fence_database)
    else:
        source = os.path.basename(arguments.database)
    if region is None:
        fail(f"no engine region in {arguments.database} or {arguments.fence_database}")
    return [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in region.getBoundaries()], source


parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("png")
parser.add_argument("--run", required=True)
parser.add_argument("--sdc", default=root + "/flow/pimc_func.sdc")
parser.add_argument("--spef")
parser.add_argument("--paths", type=int, default=10)
parser.add_argument("--fence-database")
arguments = parser.parse_args()
if arguments.fence_database is None:
    arguments.fence_database = os.path.join(os.path.dirname(arguments.database), "2_floorplan.odb")
for file_name in (arguments.database, arguments.sdc, arguments.spef):
    if file_name is not None and not os.path.isfile(file_name):
        fail(f"{file_name} is missing")

# Tcl errors come back from evalTclString as plain text, so every command is caught and checked here
tech = Tech()
design = Design(tech)


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} pimc_result") != "0":
        fail(f"{command.split()[0]}: {design.evalTclString('set pimc_result')}")
    return design.evalTclString("set pimc_result")


tcl("define_corners slow")
for liberty in slow_libs:
    tcl(f"read_liberty -corner slow {liberty}")
tcl(f"read_db {arguments.database}")
block = design.getBlock()
micron = block.getDbUnitsPerMicron()

# units by the first component of the instance name
unit = {}
counts = [0] * (len(units) + 1)
found = set()
for inst in block.getInsts():
    name = top_name(inst.getName())
    if name.startswith("u_") and name not in unit_index:
        fail(f"{name} is in no unit of the legend")
    found.add(name)
    if not inst.getMaster().isBlock():
        unit[inst.getId()] = unit_index.get(name, neutral)
        counts[unit[inst.getId()]] += 1
missing = sorted(set(unit_index) - found)
if missing:
    fail("no cells of " + ", ".join(missing))
fence, fence_source = engine_fence(block, arguments)

# functional mode at the slow corner, scan_en held low as at sign-off, and the clock propagated once the tree
# (clkbuf_*) is built
clock_tree = any(inst.getName().startswith("clkbuf_") for inst in block.getInsts())
os.environ.pop("PIMC_SCAN_EN_FREE", None)
os.environ["PLATFORM_DIR"] = platform
if clock_tree:
    tcl("set ::clock_tree_built 1")
tcl(f"read_sdc {arguments.sdc}")
if clock_tree:
    tcl("set_propagated_clock [all_clocks]")
if arguments.spef:
    with open(arguments.spef) as spef:
        unit_line = next((line.split(None, 1)[1].strip() for line in spef if line.startswith("*C_UNIT")), "no C_UNIT")
    tcl(f"read_spef {arguments.spef}")
    parasitics = f"{os.path.basename(arguments.spef)} ({unit_line})"
else:
    tcl(f"source {root}/flow/layer_rc.tcl")
    tcl("estimate_parasitics -placement")
    parasitics = "estimated from placement"
worst_slack = float(tcl("worst_slack -max"))
total_negative = float(tcl("total_negative_slack -max"))

# Every path group gives its own worst endpoints, so the worst of all are sorted out here. Pins are located on the
# database's own terms, because OpenSTA escapes names that the database keeps bare.
listing = tcl(f"""
    set lines {{}}
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count {arguments.paths} \\
        -endpoint_path_count 1] {{
      set line [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \\
        [get_full_name [get_property $path endpoint]]]
      foreach point [get_property $path points] {{
        set pin [get_property $point pin]
        set term [sta::sta_to_db_pin $pin]
        if {{$term eq "NULL"}} {{
          set term [[ord::get_db_block] findBTerm [get_full_name $pin]]
        }}
        if {{$term ne "NULL"}} {{
          set box [$term getBBox]
          lappend line [expr {{([$box xMin] + [$box xMax]) / 2}}] [expr {{([$box yMin] + [$box yMax]) / 2}}]
        }}
      }}
      lappend lines [join $line "\\t"]
    }}
    join $lines "\\n"
""")
paths = []
for line in sorted(listing.splitlines(), key=lambda line: float(line.split("\t")[0])):
    slack, start, end, *coordinates = line.split("\t")
    if any(end.replace("\\", "") == other[2] for other in paths):
        continue
    points = list(zip(map(int, coordinates[0::2]), map(int, coordinates[1::2])))
    if not points:
        fail(f"no pin of the path to {end} is placed")
    paths.append((float(slack), start.replace("\\", ""), end.replace("\\", ""), points))
paths = paths[:arguments.paths]
if not paths:
    fail("no timed path found")

layout = db.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell(block.getName())
unit_layers = [layout.layer(index + 1, 0) for index in range(len(units) + 1)]
outline_layer = layout.layer(20, 0)
fence_layer = layout.layer(21, 0)
path_layer = layout.layer(22, 0)
worst_layer = layout.layer(23, 0)
backdrop_layer = layout.layer(24, 0)
text_layer = layout.layer(30, 0)
frame_layer = layout.layer(31, 0)
text_size = 16 * micron


# Texts have no extent in the layout, so theirs is estimated (the stroke font takes about 0.85 of the size a
# character) for the white ground under the worst path's label and for the frame of the picture.
text_extent = db.Box()


def label(text, x, y, size=text_size, align="left"):
    shape = db.Text(text, db.Trans(round(x), round(y)), round(size), 2)
    shape.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                    "right": db.HAlign.HAlignRight}[align]
    shape.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(shape)
    width = round(0.85 * size * len(text))
    left = {"left": 0, "centre": width // 2, "right": width}[align]
    extent = db.Box(round(x) - left, round(y - size / 2), round(x) - left + width, round(y + size / 2))
    text_extent.assign(text_extent + extent)
    return extent


def box(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(db.Box(round(x0), round(y0), round(x1), round(y1)))


# outlines, SRAMs, fence
die = block.getDieArea()
core = block.getCoreArea()
box(outline_layer, die.xMin(), die.yMin(), die.xMax(), die.yMax())
box(outline_layer, core.xMin(), core.yMin(), core.xMax(), core.yMax())
for x0, y0, x1, y1 in fence:
    box(fence_layer, x0, y0, x1, y1)
    label(f"engine fence, from {fence_source}", x0 + text_size, y1 + text_size)

# standard cells by unit
for inst in block.getInsts():
    bounds = inst.getBBox()
    if inst.getMaster().isBlock():
        box(outline_layer, bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax())
        label(top_name(inst.getName()), *centre(bounds), 2 * text_size, "centre")
    else:
        box(unit_layers[unit[inst.getId()]], bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax())

# worst setup paths through their pins, numbered at the endpoint
for number, (slack, start, end, points) in reversed(list(enumerate(paths, 1))):
    layer, width = (worst_layer, 6) if number == 1 else (path_layer, 2)
    if len(points) > 1:
        top.shapes(layer).insert(db.Path([db.Point(x, y) for x, y in points], round(width * micron)))
    x, y = points[-1]
    box(layer, x - 8 * micron, y - 8 * micron, x + 8 * micron, y + 8 * micron)
    if number > 1:
        label(str(number), x + 12 * micron, y)

# worst path labelled on a white ground beside its endpoint, on the side facing the middle of the die
slack, start, end, points = paths[0]
x, y = points[-1]
east = x < (die.xMin() + die.xMax()) / 2
x += 30 * micron if east else -30 * micron
extent = db.Box()
for row, text in enumerate((f"worst setup path, {slack:.3f} ns", f"from {start}", f"to {end}")):
    extent += label(text, x, y - (row + 1.5) * 2.2 * text_size, 1.2 * text_size, "left" if east else "right")
top.shapes(backdrop_layer).insert(extent.enlarged(round(6 * micron)))

# title above the die, legend east of it
label(f"run {arguments.run}: {arguments.database}", die.xMin(), die.yMax() + 5 * text_size, 2 * text_size)
clock = "propagated clock" if clock_tree else "ideal clock"
label(f"slow corner, {os.path.basename(arguments.sdc)} as sign-off reads it, parasitics {parasitics}, {clock}; "
      f"worst slack {worst_slack:.3f} ns, tns {total_negative:.3f} ns", die.xMin(), die.yMax() + 2 * text_size)
x = die.xMax() + 60 * micron
y = die.yMax() - text_size
step = 3 * text_size
label("standard cells by unit", x, y)
y -= step
names = [name for name, _, _ in units] + ["no unit (clock tree, repair, fill, unnamed top-level logic)"]
for index, name in enumerate(names):
    box(unit_layers[index], x, y - text_size, x + 2 * text_size, y + text_size)
    label(f"{name}, {counts[index]:,}", x + 3 * text_size, y)
    y -= step
for layer, text in ((outline_layer, "die, core and SRAM outlines"), (fence_layer, "engine fence")):
    box(layer, x, y - text_size, x + 2 * text_size, y + text_size)
    label(text, x + 3 * text_size, y)
    y -= step
path_keys = [(worst_layer, 6, "worst setup path")]
if len(paths) > 1:
    path_keys.append((path_layer, 2, f"next {len(paths) - 1}, numbered, down to {paths[-1][0]:.3f} ns"))
for layer, width, text in path_keys:
    top.shapes(layer).insert(db.Path([db.Point(x, y), db.Point(x + 2 * text_size, y)], round(width * micron)))
    label(text, x + 3 * text_size, y)
    y -= step
picture = text_extent + db.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax())
top.shapes(frame_layer).insert(picture.enlarged(round(text_size)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

# KLayout paints the last layer of the list on top
styles = [(unit_layers[neutral], 0xc8c8c8, 0, 0)]
styles += [(layer, colour, 0, 0) for layer, (_, _, colour) in zip(unit_layers, units)]
styles += [(fence_layer, 0x404040, 1, 2), (outline_layer, 0x000000, 1, 2), (path_layer, 0x000000, 0, 1),
           (worst_layer, 0xff0000, 0, 1), (backdrop_layer, 0xffffff, 0, 1), (text_layer, 0x000000, 1, 1),
           (frame_layer, 0xffffff, 1, 0)]
for layer, colour, dither, width in styles:
    properties = lay.LayerProperties()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = width
    properties.line_style = 2 if layer == fence_layer else 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(arguments.png, 2400, 1500)
print(f"placed_picture: {arguments.png}, {len(paths)} paths, worst {paths[0][0]:.3f} ns at {paths[0][2]}")

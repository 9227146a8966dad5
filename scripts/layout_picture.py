# usage: klayout -zz -r scripts/layout_picture.py -rd gds_file=FINAL.gds -rd png_file=OUT.png
#        klayout -zz -r scripts/layout_picture.py -rd def_file=PLACED.def -rd png_file=OUT.png
#        openroad -python -threads 2 -exit scripts/layout_picture.py odb_file=PLACED.odb png_file=OUT.png \
#          [sdc_file=FUNCTIONAL.sdc rc_file=LAYER_RC.tcl paths=5 paths_file=OUT.txt]
import os
import re
import sys

from klayout import db, lay

pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"

# units of the placed picture, matched on the module path that flat cell names keep
units = [
    ("register file", "u_cov_file", r"u_cov_file[./]", 0x2060c0),
    ("MAC 0", "u_mac0", r"u_mac0[./]", 0xd02828),
    ("MAC 1", "u_mac1", r"u_mac1[./]", 0xf08c1c),
    ("basis generator", "u_basis_gen", r"u_basis_gen[./]", 0x30a040),
    ("sequencer and vectors", "u_seq, u_vectors, u_recip", r"(u_seq|u_vectors|u_recip)[./]", 0x8c50c0),
    ("delay lines and tap window", "u_dl_*, u_line_*, u_tap_window", r"(u_dl_|u_line_|u_tap_window)\w*[./]", 0x10b0c8),
    ("ingress and egress", "u_in_*, u_out", r"(u_in_|u_out)\w*[./]", 0xe060b0),
    ("configuration and top", "u_config, u_reset_sync, top registers", r"(u_config|u_reset_sync)[./]|[a-z][\w\\\[\]]*\$_", 0x806040),
    ("clock tree", "clock buffers", r"clk(buf|load)", 0x303030),
    ("repair buffers", "connected to no unit", r"", 0xb8b8b8),
]
unit_patterns = [re.compile(pattern) for _, _, pattern, _ in units]
clock_tree = len(units) - 2
unassigned = len(units) - 1


def unit_of(name):
    return next(index for index, pattern in enumerate(unit_patterns) if pattern.match(name))


def units_by_connection(block):
    # Cells that lost their module path in flattening (_123456_) and repair buffers take the unit of the named cells
    # they connect to, by a search from every named cell at once, and a cell reached from several units in the same
    # step takes the unit with most connections to it. Clock nets and nets of more than 32 pins (resets, scan
    # enable) are not followed, because they would carry one unit across the block.
    by_name = {inst.getId(): unit_of(inst.getName()) for inst in block.getInsts() if not inst.getMaster().isBlock()}
    unit = dict(by_name)

    neighbours = {}
    for net in block.getNets():
        iterms = net.getITerms()
        members = [iterm.getInst().getId() for iterm in iterms]
        if net.getSigType() == "CLOCK":
            for iterm, inst in zip(iterms, members):
                if iterm.isOutputSignal() and unit.get(inst) == unassigned:
                    unit[inst] = clock_tree
            continue
        if net.getSigType() != "SIGNAL" or len(members) + len(net.getBTerms()) > 32:
            continue
        members = [inst for inst in members if inst in unit]
        for inst in members:
            neighbours.setdefault(inst, []).extend(other for other in members if other != inst)

    frontier = [inst for inst, index in unit.items() if index < clock_tree]
    while frontier:
        votes = {}
        for inst in frontier:
            for other in neighbours.get(inst, []):
                if unit[other] == unassigned:
                    votes.setdefault(other, [0] * clock_tree)[unit[inst]] += 1
        for inst, tally in votes.items():
            unit[inst] = max(range(clock_tree), key=lambda index: (tally[index], -index))
        frontier = list(votes)
    return unit, by_name


def centre(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def worst_paths(arguments, block, design):
    design.evalTclString("define_corners slow")
    sram_lib = pdk + "/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
    for liberty in (platform + "/lib/sg13g2_stdcell_slow_1p08V_125C.lib", sram_lib):
        design.evalTclString("read_liberty -corner slow " + liberty)
    design.readDb(arguments["odb_file"])

    # functional mode, so scan_en is held low as at sign-off
    os.environ.pop("PIMC_SCAN_EN_FREE", None)
    os.environ["PLATFORM_DIR"] = platform
    design.evalTclString("read_sdc " + arguments["sdc_file"])
    design.evalTclString("source " + arguments.get("rc_file", platform + "/setRC.tcl"))
    design.evalTclString("estimate_parasitics -placement")
    summary = [design.evalTclString(command).strip() for command in
               ("format {worst slack max %.3f} [worst_slack -max]", "format {tns max %.3f} [total_negative_slack -max]")]

    count = int(arguments.get("paths", 5))
    listing = design.evalTclString(f"""
        set lines {{}}
        foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count {count} -endpoint_path_count 1] {{
          set pins {{}}
          foreach point [get_property $path points] {{
            lappend pins [get_full_name [get_property $point pin]]
          }}
          lappend lines [join [concat [get_property $path slack] $pins] "\\t"]
        }}
        join $lines "\\n"
    """)

    # every path group is listed, so the worst of all are taken here
    lines = sorted(listing.splitlines(), key=lambda line: float(line.split("\t")[0]))[:count]

    # OpenSTA escapes the brackets that the database keeps bare
    instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
    paths = []
    for line in lines:
        slack, *pins = line.split("\t")
        points = []
        for pin in pins:
            name = pin.replace("\\", "")
            inst = instances.get(name.rsplit("/", 1)[0]) if "/" in name else None
            if inst:
                point = centre(inst.getBBox())
            else:
                term = block.findBTerm(name)
                if term is None:
                    continue
                point = centre(term.getBBox())
            if not points or points[-1] != point:
                points.append(point)
        paths.append((float(slack), pins[0].replace("\\", ""), pins[-1].replace("\\", ""), len(pins) // 2, points))
    return summary, paths


def write_paths(file_name, arguments, summary, paths, micron):
    with open(file_name, "w") as report:
        report.write(f"Worst setup paths of {os.path.basename(arguments['odb_file'])}, drawn in {arguments['png_file']}.\n")
        report.write(f"Slow corner, {os.path.basename(arguments['sdc_file'])} with scan_en held low, parasitics estimated from placement, ideal clock.\n")
        report.write("Generated by scripts/layout_picture.py. Locations are cell centres in um.\n\n")
        report.write("\n".join(summary) + "\n\n")
        report.write(f"{'path':<5}{'slack':>8}{'stages':>8}{'length':>9}  start (x, y) and end (x, y)\n")
        for number, (slack, start, end, stages, points) in enumerate(paths, 1):
            length = sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(points, points[1:])) / micron
            (x0, y0), (x1, y1) = points[0], points[-1]
            report.write(f"{number:<5}{slack:>8.3f}{stages:>8}{length:>9.0f}  {start} ({x0 / micron:.0f}, {y0 / micron:.0f})\n")
            report.write(f"{'':<30}  {end} ({x1 / micron:.0f}, {y1 / micron:.0f})\n")


def placed_units(view, arguments, design):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments["odb_file"])
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    layout = db.Layout()
    layout.dbu = 1.0 / micron
    top = layout.create_cell(block.getName())
    unit_layers = [layout.layer(index + 1, 0) for index in range(len(units))]
    outline_layer = layout.layer(20, 0)
    keepout_layer = layout.layer(21, 0)
    fence_layer = layout.layer(22, 0)
    path_layer = layout.layer(23, 0)
    text_layer = layout.layer(30, 0)
    frame_layer = layout.layer(31, 0)
    text_size = round(14 * micron)

    def label(text, x, y, size=text_size, halign=db.HAlign.HAlignLeft):
        shape = db.Text(text, db.Trans(round(x), round(y)), size, 0)
        shape.halign = halign
        shape.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(shape)

    # standard cells by unit, SRAMs outlined and named
    unit, by_name = units_by_connection(block)
    counts = [list(unit.values()).count(index) for index in range(len(units))]
    named_counts = [list(by_name.values()).count(index) for index in range(len(units))]
    top.shapes(outline_layer).insert(db.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    for inst in block.getInsts():
        box = inst.getBBox()
        shape = db.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if inst.getMaster().isBlock():
            top.shapes(outline_layer).insert(shape)
            label(re.split(r"[./]", inst.getName())[0], *centre(box), 2 * text_size, db.HAlign.HAlignCenter)
            continue
        top.shapes(unit_layers[unit[inst.getId()]]).insert(shape)

    # keep-out from the routing obstructions, engine fence from the region
    keepout = db.Region()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        keepout.insert(db.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    keepout.merge()
    top.shapes(keepout_layer).insert(keepout)
    for box in keepout.each():
        label("keep-out", box.bbox().center().x, box.bbox().center().y, 2 * text_size, db.HAlign.HAlignCenter)
    for region in block.getRegions():
        for box in region.getBoundaries():
            top.shapes(fence_layer).insert(db.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            label(region.getName() + " fence", box.xMin() + text_size, box.yMax() - text_size)

    # worst setup paths through their cells, numbered at the endpoint
    paths = []
    if "sdc_file" in arguments:
        summary, paths = worst_paths(arguments, block, design)
        if "paths_file" in arguments:
            write_paths(arguments["paths_file"], arguments, summary, paths, micron)
    for number, (slack, start, end, stages, points) in enumerate(paths, 1):
        if len(points) > 1:
            top.shapes(path_layer).insert(db.Path([db.Point(x, y) for x, y in points], round(3 * micron)))
        x, y = points[-1]
        top.shapes(path_layer).insert(db.Box(x - 6 * micron, y - 6 * micron, x + 6 * micron, y + 6 * micron))
        label(str(number), x + 10 * micron, y)

    # legend east of the die
    x = die.xMax() + 60 * micron
    y = die.yMax() - 20 * micron
    step = 5 * text_size
    label("standard cells by unit,", x, y + 0.7 * text_size)
    label("by name, else by connection", x, y - 0.7 * text_size)
    y -= step
    for index, (name, members, _, _) in enumerate(units):
        top.shapes(unit_layers[index]).insert(db.Box(x, y - text_size, x + 2 * text_size, y + text_size))
        by_name_note = f", {named_counts[index]:,} by name" if index < clock_tree else ""
        label(f"{name}, {counts[index]:,}{by_name_note}", x + 3 * text_size, y + 0.7 * text_size)
        label(members, x + 3 * text_size, y - 0.7 * text_size)
        y -= step
    for layer, text in ((outline_layer, "SRAM and die outline"), (keepout_layer, "keep-out"), (fence_layer, "fence")):
        top.shapes(layer).insert(db.Box(x, y - text_size, x + 2 * text_size, y + text_size))
        label(text, x + 3 * text_size, y)
        y -= step
    top.shapes(frame_layer).insert(db.Box(die.xMin(), die.yMin(), x + 60 * text_size, die.yMax()))
    if paths:
        top.shapes(path_layer).insert(db.Path([db.Point(x, y), db.Point(x + 2 * text_size, y)], round(3 * micron)))
        label(f"worst {len(paths)} setup paths, numbered", x + 3 * text_size, y + 0.7 * text_size)
        label(f"at the endpoint, {paths[0][0]:.3f} to {paths[-1][0]:.3f} ns", x + 3 * text_size, y - 0.7 * text_size)

    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", str(text_size / micron))
    view.set_config("text-color", "#000000")
    styles = [(layer, colour, 0, 0) for layer, (_, _, _, colour) in zip(unit_layers, units)]
    styles += [(outline_layer, 0x000000, 1, 2), (keepout_layer, 0xa01010, 1, 2), (fence_layer, 0x606060, 1, 1),
               (path_layer, 0x000000, 0, 1), (text_layer, 0x000000, 1, 1)]
    for layer, colour, dither, width in styles:
        properties = lay.LayerProperties()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)


view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
size = (900, 700)

if "gds_file" in globals():
    # routed layout in the kit's colours, metals only, so that the macros, the grid and the wiring show
    view.load_layout(gds_file, False)
    view.max_hier()
    view.load_layer_props(pdk + "/libs.tech/klayout/tech/sg13g2.lyp")
    shown = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
    iterator = view.begin_layers()
    while not iterator.at_end():
        layer = iterator.current()
        layer.visible = layer.name.split(".")[0] in shown and layer.source_datatype in (0, -1)
        iterator.next()
elif "def_file" in globals():
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [
        platform + "/lef/sg13g2_tech.lef",
        platform + "/lef/sg13g2_stdcell.lef",
        pdk + "/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
    ]
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE"
    lefdef.produce_regions = True
    lefdef.region_layer = "REGIONS"
    view.load_layout(def_file, options, False)
    view.max_hier()

    # cell outlines grey, regions red, Metal5 and TopMetal1 straps blue
    palette = {"OUTLINE": 0xc0c0c0, "REGIONS": 0xd02020}
    iterator = view.begin_layers()
    while not iterator.at_end():
        layer = iterator.current()
        name = layer.source
        layer.visible = False
        for key, colour in palette.items():
            if key in name:
                layer.visible = True
                layer.fill_color = colour
                layer.frame_color = colour
                layer.dither_pattern = 1 if key == "OUTLINE" else 5
        if name.startswith("Metal5") or name.startswith("TopMetal1"):
            layer.visible = True
            layer.fill_color = 0x4060c0
            layer.frame_color = 0x4060c0
            layer.dither_pattern = 2
        iterator.next()

else:
    arguments = dict(argument.split("=", 1) for argument in sys.argv[1:] if "=" in argument)
    png_file = arguments["png_file"]

    # The timing session is kept until the image is saved, because freeing it earlier made openroad crash (signal 11)
    # in KLayout's layout view.
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    placed_units(view, arguments, design)
    size = (1500, 1000)

view.zoom_fit()
view.save_image(png_file, *size)

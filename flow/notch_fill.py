"""Notches that the detailed router leaves in its own nets, found on the routed DEF and filled.

Run f8's detailed route joined a wire on an off-track pin-access coordinate (x = 415.675 um) to a via and patch on
the track beside it (415.680 um). The union of the two shapes then has a 5 nm jog, whose corners lie 0.2099 um
apart, under the 0.21 um space-or-notch rule of Metal2 to Metal5 in the kit's deck; the router's own check passes
it. This script reads the routed DEF with its LEFs, merges each routing layer and lists the places closer than the
layer's space. For each, it looks for two touching shapes of equal direction whose edges are both offset the same
way by at most max_offset nm, widens both to their common extent, and keeps that fill if a check of the area around
it then shows no place closer than the space. The fills go to a text file, one per line: net, layer, and the box in
database units, which flow/notch_fill.tcl adds to the net's wire as patches. Places that it cannot fill are listed
in the report and left; the script fails on an input it cannot read.

Usage: notch_fill.py --def ROUTED.def --lef A.lef [--lef B.lef ...] --out FILLS.txt --report REPORT.txt
"""

import argparse
import sys

try:
    import klayout.db as kdb
except ImportError as error:
    sys.exit(f"notch fill: the klayout Python module is missing ({error}); set PYTHON_EXE to a Python that has it")

# space or notch of the routing layers (Mn.b), in database units of 1 nm
SPACE = {"Metal2": 210, "Metal3": 210, "Metal4": 210, "Metal5": 210}


def load(def_file, lef_files):
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.net_property_name = "net"
    config.produce_obstructions = False
    # each wire segment a shape of its own, so that the offsets between segments show
    config.joined_paths = False
    layout = kdb.Layout()
    layout.read(def_file, options)
    if layout.dbu != 0.001:
        raise SystemExit(f"notch fill: database unit {layout.dbu} um, expected 0.001")
    return layout


def layer_index(layout, name):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name:
            return index
    raise SystemExit(f"notch fill: the DEF has no layer {name}")


def violations(region, space):
    return list(region.merged().space_check(space, False, kdb.Metrics.Euclidian).each())


def offset_fills(boxes, max_offset):
    """Boxes that widen each pair of touching shapes offset the same way on both sides to their common extent."""
    fills = []
    for i, a in enumerate(boxes):
        for b in boxes[i + 1:]:
            if a.left > b.right or b.left > a.right or a.bottom > b.top or b.bottom > a.top:
                continue
            low, high = a.left - b.left, a.right - b.right
            if low and high and (low > 0) == (high > 0) and abs(low) <= max_offset and abs(high) <= max_offset:
                left, right = min(a.left, b.left), max(a.right, b.right)
                fills += [kdb.Box(left, a.bottom, right, a.top), kdb.Box(left, b.bottom, right, b.top)]
            low, high = a.bottom - b.bottom, a.top - b.top
            if low and high and (low > 0) == (high > 0) and abs(low) <= max_offset and abs(high) <= max_offset:
                bottom, top = min(a.bottom, b.bottom), max(a.top, b.top)
                fills += [kdb.Box(a.left, bottom, a.right, top), kdb.Box(b.left, bottom, b.right, top)]
    return fills


def net_at(layout, top, index, box):
    """The net of the wires or vias under a box, from the DEF reader's net property."""
    names = set()
    for shape in top.shapes(index).each_overlapping(box):
        name = shape.property("net")
        if name is not None:
            names.add(str(name))
    for instance in top.each_overlapping_inst(box):
        name = instance.property("net")
        if name is not None:
            names.add(str(name))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-offset", type=int, default=20)
    args = parser.parse_args()

    layout = load(args.def_file, args.lef)
    top = layout.top_cell()
    fills_out = []
    lines = []
    unfilled = 0
    for layer, space in SPACE.items():
        index = layer_index(layout, layer)
        shapes = kdb.Region(top.begin_shapes_rec(index))
        # the shapes one by one, as the router drew them; the checks merge them
        shapes.merged_semantics = False
        if shapes.is_empty():
            raise SystemExit(f"notch fill: no shapes on {layer}")
        found = violations(shapes, space)
        lines.append(f"{layer}: {shapes.count()} shapes, {len(found)} places under {space} nm")
        for pair in found:
            where = pair.bbox()
            window = where.enlarged(kdb.Vector(400, 400))
            area = where.enlarged(kdb.Vector(1500, 1500))
            local = shapes.interacting(kdb.Region(window))
            boxes = [polygon.bbox() for polygon in local.each() if polygon.is_box()]
            fills = offset_fills(boxes, args.max_offset)
            kept = False
            if fills:
                around = shapes.interacting(kdb.Region(area))
                before = [p for p in violations(around, space) if p.bbox().touches(window)]
                after = [p for p in violations(around + kdb.Region(fills), space) if p.bbox().touches(window)]
                nets = set()
                for box in fills:
                    nets |= net_at(layout, top, index, box)
                if before and not after and len(nets) == 1:
                    net = nets.pop()
                    unique = sorted(set(fills), key=lambda box: (box.left, box.bottom, box.right, box.top))
                    for box in unique:
                        fills_out.append(f"{net}\t{layer}\t{box.left} {box.bottom} {box.right} {box.top}")
                    lines.append(f"  filled {pair} on net {net} with {len(unique)} boxes")
                    kept = True
                else:
                    lines.append(f"  not filled {pair}: {len(after)} places left, nets {sorted(nets)}")
            else:
                lines.append(f"  not filled {pair}: no offset shapes")
            if not kept:
                unfilled += 1
    lines.append(f"fills {len(fills_out)}, places left {unfilled}")
    with open(args.out, "w") as handle:
        handle.write("".join(line + "\n" for line in fills_out))
    with open(args.report, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()

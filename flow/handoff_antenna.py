import os
import sys

import odb

Decoder = odb.dbWireDecoder
PATHS = (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE)
RECT_OPCODE = 14
OPERAND_OPCODE = 11


def merged_area(boxes, microns):
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low >= top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area / microns**2


def segment(start, start_ext, end, end_ext, half):
    (x1, y1), (x2, y2) = start, end
    low_ext, high_ext = (start_ext, end_ext) if (x1, y1) <= (x2, y2) else (end_ext, start_ext)
    low_ext = half if low_ext is None else low_ext
    high_ext = half if high_ext is None else high_ext
    if y1 == y2:
        return (min(x1, x2) - low_ext, y1 - half, max(x1, x2) + high_ext, y1 + half)
    if x1 == x2:
        return (x1 - half, min(y1, y2) - low_ext, x1 + half, max(y1, y2) + high_ext)
    raise ValueError(f"diagonal segment from {start} to {end}")


def wire_shapes(wire, shapes):
    # The Python binding cannot return a patch's offsets from getRect, so they are taken from the four
    # operands of each RECT opcode in the wire's own data, in the order that the decoder meets them.
    opcodes = [wire.getOpcode(index) & 0x1F for index in range(wire.length())]
    patches = [index for index in range(len(opcodes) - 3)
               if opcodes[index] == RECT_OPCODE and opcodes[index + 1:index + 4] == [OPERAND_OPCODE] * 3]
    patches.reverse()
    decoder = Decoder()
    decoder.begin(wire)
    layer = None
    half = 0
    rule = False
    count = 0
    point = None
    extension = None
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            if patches:
                raise ValueError(f"{len(patches)} patches in the wire data that the decoder did not meet")
            return
        if opcode in PATHS:
            layer = decoder.getLayer()
            half = layer.getWidth() // 2
            rule = False
            count = 0
            extension = None
        elif opcode == Decoder.RULE:
            half = decoder.getRule().getWidth() // 2
            rule = True
        elif opcode in (Decoder.POINT, Decoder.POINT_EXT):
            if opcode == Decoder.POINT_EXT:
                x, y, ext = decoder.getPoint_ext()
            else:
                (x, y), ext = decoder.getPoint(), None
            count += 1
            if count > 1 and (x, y) == point:
                # a repeated point only sets or clears the extension of the next segment
                if ext is not None or extension is not None:
                    extension = ext
                    continue
                shapes.setdefault(layer.getName(), []).append((x - half, y - half, x + half, y + half))
            elif count > 1:
                shapes.setdefault(layer.getName(), []).append(segment(point, extension, (x, y), ext, half))
            point, extension = (x, y), ext
        elif opcode in (Decoder.VIA, Decoder.TECH_VIA):
            via = decoder.getVia() if opcode == Decoder.VIA else decoder.getTechVia()
            for box in via.getBoxes():
                shapes.setdefault(box.getTechLayer().getName(), []).append(
                    (point[0] + box.xMin(), point[1] + box.yMin(), point[0] + box.xMax(), point[1] + box.yMax()))
            layer = decoder.getLayer()
            if not rule:
                half = layer.getWidth() // 2
            extension = None
        elif opcode == Decoder.RECT:
            if not patches:
                raise ValueError("more patches decoded than found in the wire data")
            index = patches.pop()
            x1, y1, x2, y2 = (wire.getData(index + k) for k in range(4))
            if x1 >= x2 or y1 >= y2:
                raise ValueError(f"patch offsets {x1} {y1} {x2} {y2}")
            shapes.setdefault(layer.getName(), []).append(
                (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
        elif opcode not in (Decoder.ITERM, Decoder.BTERM):
            raise ValueError(f"wire opcode {opcode} not decoded")


odb_file = os.environ["HANDOFF_ODB"]
if not os.path.isfile(odb_file):
    sys.exit(f"antenna: {odb_file} is missing")
database = odb.dbDatabase.create()
odb.read_db(database, odb_file)
block = database.getChip().getBlock()
tech = database.getTech()
microns = block.getDbUnitsPerMicron()

# layers bottom up
routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
cuts = [layer.getName() for layer in tech.getLayers() if layer.getType() == "CUT"]

faults = []
statements = {}
table = []
for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    direction = bterm.getIoType()
    net = bterm.getNet()
    iterms = list(net.getITerms()) if net else []
    wire = net.getWire() if net else None

    # an input that reaches no cell and no wire carries its pin shape alone
    if not iterms:
        if direction != "INPUT" or wire is not None:
            faults.append(f"{name}: {direction.lower()} pin with no cell on its net")
            continue
        print(f"{name}: no load, the net holds no cell and no wire, so the pin gets no gate area")
    elif wire is None:
        faults.append(f"{name}: net {net.getName()} has cells but no routed wire")
        continue
    if net and len(net.getBTerms()) > 1:
        faults.append(f"{name}: net {net.getName()} is shared with another pin")
        continue

    gate = 0.0
    diff = 0.0
    for iterm in iterms:
        mterm = iterm.getMTerm()
        master = mterm.getMaster()
        where = f"{name}: {iterm.getInst().getName()}/{mterm.getName()} ({master.getName()})"
        gates = mterm.getDefaultAntennaModel().getGateArea() if mterm.hasDefaultAntennaModel() else []
        diffs = mterm.getDiffArea()
        if master.getType() == "CORE_ANTENNACELL" or iterm.getIoType() == "OUTPUT":
            if not diffs:
                faults.append(f"{where} has no ANTENNADIFFAREA in the cell LEF")
            diff += max((area for area, _ in diffs), default=0.0)
        elif iterm.getIoType() == "INPUT":
            if not gates:
                faults.append(f"{where} has no ANTENNAGATEAREA in the cell LEF")
            gate += max((area for area, _ in gates), default=0.0)
        else:
            faults.append(f"{where} is neither a gate, a driver nor a diode")
    if direction == "INPUT" and iterms and gate == 0.0:
        faults.append(f"{name}: input pin whose net reaches no gate")
    if direction == "OUTPUT" and diff == 0.0:
        faults.append(f"{name}: output pin whose net has no driver")

    shapes = {}
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.setdefault(box.getTechLayer().getName(), []).append(
                (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if wire is not None:
        try:
            wire_shapes(wire, shapes)
        except (ValueError, TypeError, AttributeError) as error:
            faults.append(f"{name}: wire of net {net.getName()} not read ({error})")
            continue
    unknown = set(shapes) - set(routing) - set(cuts)
    if unknown:
        faults.append(f"{name}: shapes on {', '.join(sorted(unknown))}")
        continue
    metal = {layer: merged_area(shapes[layer], microns) for layer in routing if layer in shapes}
    cut = {layer: merged_area(shapes[layer], microns) for layer in cuts if layer in shapes}
    if not metal:
        faults.append(f"{name}: no metal read, not even the pin shape")
        continue

    # The gate and diffusion areas name the net's highest layer: only when that layer is made is every
    # gate joined to the pin, whatever the layer of the pin itself.
    top = [layer for layer in routing if layer in metal][-1]
    lines = [f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {layer} ;" for layer, area in metal.items()]
    lines += [f"    ANTENNAPARTIALCUTAREA {area:.4f} LAYER {layer} ;" for layer, area in cut.items()]
    if diff:
        lines.append(f"    ANTENNADIFFAREA {diff:.4f} LAYER {top} ;")
    if gate:
        lines += ["    ANTENNAMODEL OXIDE1 ;", f"      ANTENNAGATEAREA {gate:.4f} LAYER {top} ;"]
    statements[name] = lines
    table.append((name, direction, gate, diff, sum(metal.values()), top, len(iterms)))

# table
print(f"{'pin':<24} {'dir':<6} {'gate um2':>9} {'diff um2':>9} {'metal um2':>10} {'top':<9} cells")
for name, direction, gate, diff, metal, top, cells in table:
    print(f"{name:<24} {direction.lower():<6} {gate:9.4f} {diff:9.4f} {metal:10.4f} {top:<9} {cells}")
loaded = [row for row in table if row[1] == "INPUT" and row[2]]
if loaded:
    print(f"inputs with a load: {len(loaded)}, gate area {min(row[2] for row in loaded):.4f} to "
          f"{max(row[2] for row in loaded):.4f} um2, metal area {min(row[4] for row in loaded):.4f} to "
          f"{max(row[4] for row in loaded):.4f} um2")

for fault in faults:
    print(f"FAULT: {fault}")
if faults:
    sys.exit(1)

output = os.path.join(os.environ["HANDOFF_WORK"], "pimc_antenna.lef")
with open(output + ".part", "w") as handle:
    for name, lines in statements.items():
        handle.write(f"PIN {name}\n" + "".join(line + "\n" for line in lines) + f"END {name}\n")
os.replace(output + ".part", output)
print(f"antenna data of {len(statements)} signal pins written to {output}")

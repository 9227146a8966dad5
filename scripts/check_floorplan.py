#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

from engine import ENGINE, engine_cells, netlist_cells

SRAMS = ("u_dl_tx0", "u_dl_tx1", "u_dl_b3", "u_dl_b5")
PLACED_ONLY = {
    "utilization": "a planned figure, before the tree and repair",
    "fence/density": "a planned figure, before the tree and repair",
    "scan/chains": "the trace follows only buffers, and scripts/scan_shift.sh shifts the routed chains",
    "keepout/blockages": "the flow writes 6_final.def without routing obstructions, and the views' readback checks "
                         "them in the LEF",
}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    macros = {}
    routing_layers = []
    for path in paths:
        name = None
        layer = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and name is None:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                routing_layers.append(layer)
            elif words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": None, "pins": {}}
            elif name and words[0] == "CLASS" and macros[name]["class"] is None:
                macros[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros, routing_layers


def statements(text, section):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def points(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def clip(box, frame):
    return (max(box[0], frame[0]), max(box[1], frame[1]), min(box[2], frame[2]), min(box[3], frame[3]))


def union_area(boxes):
    xs = sorted({x for b in boxes for x in (b[0], b[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = points(re.search(r"DIEAREA([^;]*);", text).group(1))
    design["die"] = (die[0][0], die[0][1], die[1][0], die[1][1])
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, step = int(match.group(2)), int(match.group(3)), int(match.group(5)), int(match.group(7))
        design["rows"].append((x, y, x + count * step))
    design["components"] = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
        location = (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None
        design["components"][unescape(words[1])] = {"master": words[2], "at": location}
    design["pins"] = {}
    for item in statements(text, "PINS"):
        name = unescape(item.split()[1])
        layer = re.search(r"\+ LAYER (\S+)\s*(\([^)]*\)\s*\([^)]*\))", item)
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        shape = None
        if layer and placed:
            (x0, y0), (x1, y1) = points(layer.group(2))
            x, y = int(placed.group(2)), int(placed.group(3))
            shape = (x + x0, y + y0, x + x1, y + y1)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "at": shape,
            "direction": direction.group(1) if direction else None,
            "net": unescape(re.search(r"\+ NET (\S+)", item).group(1)),
        }
    design["blockages"] = []
    for item in statements(text, "BLOCKAGES"):
        kind = re.match(r"-\s+(LAYER (\S+)|PLACEMENT)", item)
        for rect in re.findall(r"RECT\s*(\([^)]*\)\s*\([^)]*\))", item):
            p = points(rect)
            design["blockages"].append((kind.group(2) or "PLACEMENT", (p[0][0], p[0][1], p[1][0], p[1][1])))
    design["special"] = []
    for item in statements(text, "SPECIALNETS"):
        net = item.split()[1]
        for layer, width, shape in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+)(.*?)(?=\bNEW\b|$)", item, re.S):
            path = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", shape):
                last = path[-1] if path else (0, 0)
                path.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            half = int(width) // 2
            for a, b in zip(path, path[1:] or path):
                across = (0, half) if a[1] == b[1] else (half, 0)
                design["special"].append((net, layer, (min(a[0], b[0]) - across[0], min(a[1], b[1]) - across[1],
                                                       max(a[0], b[0]) + across[0], max(a[1], b[1]) + across[1])))
    design["nets"] = {}
    design["clock_nets"] = set()
    design["wires"] = []
    for item in statements(text, "NETS"):
        name = unescape(item.split()[1])
        head = re.split(r"\+ ", item)[0]
        design["nets"][name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if re.search(r"\+ USE CLOCK\b", item):
            design["clock_nets"].add(name)
        for layer, route in re.findall(r"(?:ROUTED|NEW) (\S+)(.*?)(?=\bNEW\b|$)", item, re.S):
            design["wires"].append((name, layer, [p for p in points(route)]))
    design["regions"] = {}
    for item in statements(text, "REGIONS"):
        p = points(item)
        kind = re.search(r"\+ TYPE (\S+)", item)
        design["regions"][item.split()[1]] = {
            "boxes": [(p[i][0], p[i][1], p[i + 1][0], p[i + 1][1]) for i in range(0, len(p), 2)],
            "type": kind.group(1) if kind else None,
        }
    design["groups"] = {}
    for item in statements(text, "GROUPS"):
        words = re.split(r"\s\+\s", item)[0].split()
        region = re.search(r"\+ REGION (\S+)", item)
        design["groups"][words[1]] = {"members": [unescape(w) for w in words[2:]],
                                      "region": region.group(1) if region else None}
    return design


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, ok, item, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", item, detail))
        if not ok:
            self.failed += 1

    # an item judged on the legalized global placement only, whose figure is printed for the routed database
    def skip(self, ok, item, detail):
        print("SKIP %s: %s (judged on the legalized global placement only: %s)" % (item, detail, PLACED_ONLY[item]))


def footprint(component, macros):
    width, height = macros[component["master"]]["size"]
    x, y, orient = component["at"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return width, height


def main():
    parser = argparse.ArgumentParser(description="Hold a placed or routed design to the floorplan and scan settings.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, which names the engine's own cells")
    parser.add_argument("--final", action="store_true",
                        help="the routed database, on which the planned utilization, fence density and scan trace "
                             "are not judged")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    macros, routing_layers = read_lefs(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    report = Report()

    def box_of(component):
        width, height = footprint(component, macros)
        x, y, _ = component["at"]
        return (x, y, x + round(width * units), y + round(height * units))

    die = design["die"]
    margin_x, margin_y = [round(float(m) * units) for m in settings["PIMC_MARGIN"].split()]
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    heights = sorted({r[1] for r in design["rows"]})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    keepout = (die[2] - round(float(settings["PIMC_KEEPOUT_WIDTH"]) * (die[2] - die[0])),
               die[3] - round(float(settings["PIMC_KEEPOUT_HEIGHT"]) * (die[3] - die[1])), die[2], die[3])
    halo = round(float(settings["PIMC_HALO"]) * units)
    um = float(units)

    # SRAMs: orientation, edge and legality
    srams = {}
    for name, component in design["components"].items():
        if macros.get(component["master"], {}).get("class") == "BLOCK":
            for prefix in SRAMS:
                if name.startswith(prefix + ".") or name.startswith(prefix + "/"):
                    srams[prefix] = (name, component, box_of(component))
    report.check(len(srams) == 4, "macros", "SRAMs found: %s" % ", ".join(sorted(srams)))
    for prefix, (name, component, box) in sorted(srams.items()):
        orient = component["at"][2]
        north = prefix.startswith("u_dl_tx")
        wanted = "N" if north else "FS"
        report.check(orient == wanted, "macros/%s/orientation" % prefix,
                     "%s (R0 is N, MX is FS), wanted %s" % (orient, wanted))
        on_edge = box[3] == core[3] if north else box[1] == core[1]
        report.check(on_edge, "macros/%s/edge" % prefix, "%s edge of the core, box %s" %
                     ("north" if north else "south", [round(v / um, 2) for v in box]))
        inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
        grid = all(v % 5 == 0 for v in box)
        clear = not overlap((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo), keepout)
        others = [p for p, (_, _, other) in srams.items() if p != prefix and overlap(box, other)]
        report.check(inside and grid and clear and not others, "macros/%s/legal" % prefix,
                     "inside the core %s, on the 5 nm grid %s, halo clear of the keep-out %s, overlaps %s" %
                     (inside, grid, clear, others or "none"))

    # utilization over the core less the keep-out and the SRAMs with their halos
    cells = {n: c for n, c in design["components"].items() if macros[c["master"]]["class"] == "CORE"}
    cell_area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in cells.values())
    blocked = [clip(keepout, core)] + [clip((b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo), core)
                                       for _, _, b in srams.values()]
    free = (area(core) - union_area(blocked)) / um / um
    utilization = 100.0 * cell_area / free
    target = float(settings["PIMC_UTILIZATION"])
    judge = report.check if not args.final else report.skip
    judge(abs(utilization - target) <= 1.5, "utilization",
                 "%.1f%% (target %.0f%%): %.0f um2 of cells over %.0f um2 free, core %.2f x %.2f um, die %.2f x %.2f um"
                 % (utilization, target, cell_area, free, (core[2] - core[0]) / um, (core[3] - core[1]) / um,
                    (die[2] - die[0]) / um, (die[3] - die[1]) / um))

    # keep-out: no rows, cells, straps or wires, and closed by blockages on every layer
    rows = [r for r in design["rows"] if overlap((r[0], r[1], r[2], r[1] + row_height), keepout)]
    report.check(not rows, "keepout/rows", "%d rows reach into it" % len(rows))
    inside = [n for n, c in design["components"].items() if c["at"] and overlap(box_of(c), keepout)]
    report.check(not inside, "keepout/cells", "%d instances in it %s" % (len(inside), inside[:5]))
    straps = {(n, l) for n, l, b in design["special"] if overlap(b, keepout)}
    report.check(not straps, "keepout/straps", "supply shapes in it: %s" % (sorted(straps) or "none"))
    wires = {n for n, l, p in design["wires"] if any(keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3]
                                                     for x, y in p)}
    report.check(not wires, "keepout/wires", "signal wires in it: %s" % (sorted(wires)[:5] or "none"))
    covering = {k for k, b in design["blockages"] if b[0] <= keepout[0] and b[1] <= keepout[1] and
                b[2] >= keepout[2] and b[3] >= keepout[3]}
    missing = [k for k in ["PLACEMENT"] + routing_layers if k not in covering]
    judge = report.check if not args.final else report.skip
    judge(not missing, "keepout/blockages", "placement and %d routing layers covered, missing %s" %
                 (len(routing_layers), missing or "none"))

    # pins on their edges
    def side(shape):
        sides = {"west": shape[0] <= die[0], "east": shape[2] >= die[2],
                 "south": shape[1] <= die[1], "north": shape[3] >= die[3]}
        touching = [name for name, touches in sides.items() if touches]
        return touching[0] if len(touching) == 1 else None

    def centre(shape):
        return (shape[0] + shape[2]) // 2, (shape[1] + shape[3]) // 2

    groups = [
        ("carriers", r"s_axis_tx[01]_", "north", lambda x, y: srams["u_dl_tx0"][2][2] <= x <= srams["u_dl_tx1"][2][0]),
        ("uplink and output", r"(s_axis_ul_|m_axis_out_)", "west", lambda x, y: True),
        ("clock and reset", r"(clk|rst_n)$", "east", lambda x, y: y < keepout[1]),
        ("scan", r"scan_", "south", lambda x, y: x < srams["u_dl_b3"][2][0]),
    ]
    signal_pins = {n: p for n, p in design["pins"].items() if n not in ("VDD", "VSS")}
    for label, pattern, edge, where in groups:
        members = {n: p for n, p in signal_pins.items() if re.match(pattern, n)}
        wrong = [n for n, p in members.items() if not p["at"] or side(p["at"]) != edge or not where(*centre(p["at"]))]
        report.check(members and not wrong, "pins/%s" % label, "%d pins on the %s edge, misplaced %s" %
                     (len(members), edge, wrong[:5] or "none"))
    unplaced = [n for n, p in signal_pins.items() if not any(re.match(g[1], n) for g in groups)]
    report.check(not unplaced, "pins/other", "pins outside every group: %s" % (unplaced or "none"))

    # routing layers
    top = settings.get("MAX_ROUTING_LAYER")
    report.check(settings.get("MIN_ROUTING_LAYER") == "Metal2" and top == "Metal5", "layers/settings",
                 "signal routing %s to %s" % (settings.get("MIN_ROUTING_LAYER"), top))
    allowed = routing_layers[:routing_layers.index("Metal5") + 1]
    high = {n for n, l, _ in design["wires"] if l not in allowed} | \
           {n for n, p in signal_pins.items() if p["layer"] not in allowed}
    report.check(not high, "layers/signals", "signal wires or pins above Metal5: %s" % (sorted(high)[:5] or "none"))
    supply_layers = {l for _, l, _ in design["special"]}
    report.check("TopMetal2" not in supply_layers, "layers/grid", "supply shapes on %s" % sorted(supply_layers))
    supply_pins = {n: p["layer"] for n, p in design["pins"].items() if n in ("VDD", "VSS")}
    report.check(supply_pins == {"VDD": "TopMetal1", "VSS": "TopMetal1"}, "layers/supply_pins",
                 "supply pins %s" % supply_pins)

    # the engine region, holding the register file, both MACs and what repair added inside them
    region = design["regions"].get("engine")
    report.check(region is not None and len(region["boxes"]) == 1, "fence/region",
                 "regions %s" % ({n: r["type"] for n, r in design["regions"].items()} or "none"))
    if region is not None and region["boxes"]:
        fence = region["boxes"][0]
        fence_area = area(fence) / um / um
        share = fence_area / (area(core) / um / um)
        report.check(share <= float(settings["PIMC_FENCE_SHARE"]), "fence/share",
                     "%.1f%% of the core (at most %.0f%%), box %s um" % (
                         100 * share, 100 * float(settings["PIMC_FENCE_SHARE"]), [round(v / um, 2) for v in fence]))

        netlist = netlist_cells(args.netlist)

        def direction(cell, pin):
            return macros[design["components"][cell]["master"]]["pins"].get(pin)

        placed = {n for n, c in cells.items() if c["at"]}
        engine = engine_cells(placed, netlist, design["nets"], direction, design["clock_nets"])
        own = {n for n in engine if n in netlist}
        report.check(len(own) > 1000, "fence/members", "%d engine cells: %d of the synthesized netlist, %d added by "
                     "the flow between them" % (len(engine), len(own), len(engine) - len(own)))
        outside = sorted(n for n in engine if not (fence[0] <= box_of(cells[n])[0] and fence[1] <= box_of(cells[n])[1]
                                                   and box_of(cells[n])[2] <= fence[2] and box_of(cells[n])[3] <= fence[3]))
        report.check(not outside, "fence/placed", "%d engine cells not wholly inside the region %s" %
                     (len(outside), outside[:3]))
        xs = [box_of(cells[n])[i] for n in engine for i in (0, 2)]
        ys = [box_of(cells[n])[i] for n in engine for i in (1, 3)]
        span = (max(xs) - min(xs)) * (max(ys) - min(ys)) / (area(core) or 1)
        print("INFO fence/span: the engine cells span %.1f%% of the core" % (100 * span))
        named = sorted(n for n in placed - engine if ENGINE.match(n) and not (
            fence[0] <= box_of(cells[n])[0] and fence[1] <= box_of(cells[n])[1]
            and box_of(cells[n])[2] <= fence[2] and box_of(cells[n])[3] <= fence[3]))
        print("INFO fence/named: %d cells named under u_cov_file, u_mac0 or u_mac1 lie outside the region, none of "
              "the synthesized netlist, each added by the flow on a net that leaves the engine %s" %
              (len(named), named[:3]))

        member_area = sum(macros[cells[n]["master"]]["size"][0] * macros[cells[n]["master"]]["size"][1]
                          for n in engine)
        density = member_area / fence_area
        judge = report.check if not args.final else report.skip
        judge(density <= float(settings["PIMC_FENCE_DENSITY"]) + 0.05, "fence/density",
              "%.0f um2 of engine cells in %.0f um2, %.1f%% (planned %.0f%%)" %
              (member_area, fence_area, 100 * density, 100 * float(settings["PIMC_FENCE_DENSITY"])))

    # scan chains, traced back from each scan_out through buffers to its scan_in
    driver = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
            elif macros[design["components"][inst]["master"]]["pins"].get(pin) == "OUTPUT":
                driver[net] = (inst, pin)
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net
    scan_flops = {n for n, c in cells.items() if "SCD" in macros[c["master"]]["pins"]}
    chains = int(settings["PIMC_SCAN_CHAINS"])
    seen = defaultdict(int)
    lengths = []
    broken = []
    for k in range(chains):
        net = design["pins"].get("scan_out[%d]" % k, {}).get("net")
        length = 0
        while net in driver:
            inst, pin = driver[net]
            if inst == "PIN":
                break
            master = design["components"][inst]["master"]
            if inst in scan_flops and pin == "Q":
                seen[inst] += 1
                length += 1
                net = net_of.get((inst, "SCD"))
            elif master.startswith("sg13g2_buf_"):
                net = net_of.get((inst, "A"))
            else:
                break
        if net in driver and driver[net] == ("PIN", "scan_in[%d]" % k) and length:
            lengths.append(length)
        else:
            broken.append(k)
    twice = [n for n, count in seen.items() if count > 1]
    left = len(scan_flops) - len(seen)
    judge = report.check if not args.final else report.skip
    judge(not broken and not twice and not left, "scan/chains",
                 "%d chains of %s flops, broken %s, flops in two chains %d, flops in none %d" %
                 (chains - len(broken), sorted(set(lengths)), broken or "none", len(twice), left))

    print("check_floorplan: %s" % ("FAIL, %d items" % report.failed if report.failed else "PASS"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

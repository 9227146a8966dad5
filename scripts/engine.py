#!/usr/bin/env python3

import argparse
import re
import sys

ENGINE = re.compile(r"^(u_cov_file|u_mac0|u_mac1)[./]")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")


def plain(name):
    return name.replace("\\", "")


def netlist_cells(path):
    """Flat names of the leaf cells of a Verilog netlist, with / between levels and no escapes."""
    modules = {}
    module = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            module = plain(re.match(r"module\s+(\\\S+|[\w$]+)", line.strip()).group(1))
            modules[module] = []
        elif words[0] == "endmodule":
            module = None
        elif module is not None:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "reg", "assign"):
                modules[module].append((plain(match.group(1)), plain(match.group(2))))
    children = {m for items in modules.values() for m, _ in items if m in modules}
    tops = [m for m in modules if m not in children]
    if len(tops) != 1:
        raise SystemExit("netlist %s: top modules %s" % (path, tops))
    cells = set()
    stack = [(tops[0], "")]
    while stack:
        module, prefix = stack.pop()
        for master, name in modules[module]:
            if master in modules:
                stack.append((master, prefix + name + "/"))
            else:
                cells.add(prefix + name)
    return cells


def engine_cells(cells, netlist, nets, direction, clock_nets):
    """The file and MAC cells of the netlist, and every added cell that has an output, is on no clock net, and
    whose inputs are driven and outputs loaded only by engine cells.

    cells: placed standard cells by name; nets: net -> [(cell or "PIN", pin)]; direction(cell, pin) gives
    INPUT, OUTPUT or None for supplies."""
    engine = {c for c in cells if c in netlist and ENGINE.match(c)}
    pins = {}
    for net, terms in nets.items():
        for cell, pin in terms:
            if cell != "PIN":
                pins.setdefault(cell, []).append((net, pin))
    added = set()
    for cell in cells:
        if cell in netlist:
            continue
        own = [(net, direction(cell, pin)) for net, pin in pins.get(cell, [])]
        if any(d == "OUTPUT" for _, d in own) and not any(net in clock_nets for net, _ in own):
            added.add(cell)
    engine |= added

    changed = True
    while changed:
        changed = False
        for cell in sorted(added):
            inside = True
            for net, pin in pins.get(cell, []):
                kind = direction(cell, pin)
                if kind is None:
                    continue
                for other, other_pin in nets[net]:
                    if other == cell:
                        continue
                    if other == "PIN":
                        inside = False
                        break
                    other_kind = direction(other, other_pin)
                    if (kind == "OUTPUT" and other_kind == "INPUT") or (kind == "INPUT" and other_kind == "OUTPUT"):
                        if other not in engine:
                            inside = False
                            break
                if not inside:
                    break
            if not inside:
                added.discard(cell)
                engine.discard(cell)
                changed = True
    return engine


def main():
    parser = argparse.ArgumentParser(description="List the leaf cells of a synthesized netlist by flat name.")
    parser.add_argument("netlist")
    args = parser.parse_args()
    for name in sorted(netlist_cells(args.netlist)):
        print(name)
    return 0


if __name__ == "__main__":
    sys.exit(main())

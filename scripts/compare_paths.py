#!/usr/bin/env python3
"""Compares reports of flow/report_paths.tcl endpoint by endpoint: slack, clock arrivals, data delay, capacitance."""
import argparse
import re
import statistics

CLOCK_PIN = re.compile(r"/(CLK|A_CLK|GATE)$")


def stages(lines):
    found = []
    for line in lines:
        fields = line.split()
        edge = next((i for i, field in enumerate(fields) if field in ("^", "v")), None)
        if edge is None or edge < 2:
            continue
        numbers = [float(field) for field in fields[:edge]]
        cap = numbers[0] if len(numbers) == 4 else None
        found.append((fields[edge + 1], numbers[-1], cap))
    return found


def parse(path):
    paths = {}
    for block in open(path).read().split("Startpoint: ")[1:]:
        endpoint = re.search(r"Endpoint: (\S+)", block).group(1)
        lines = block.splitlines()
        split = next(i for i, line in enumerate(lines) if "data arrival time" in line)
        launch, capture = stages(lines[:split]), stages(lines[split:])
        launch_clock = next((time for name, time, _ in launch if CLOCK_PIN.search(name)), 0.0)
        capture_clock = next((time for name, time, _ in capture if CLOCK_PIN.search(name)), 0.0)
        paths[endpoint] = {
            "slack": float(re.search(r"([\d.-]+)\s+slack", block).group(1)),
            "launch": launch_clock,
            "capture": capture_clock,
            "data": launch[-1][1] - launch_clock,
            "caps": {name: cap for name, _, cap in launch if cap is not None and "clk" not in name},
        }
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="name=report; the first one sets the endpoints")
    args = parser.parse_args()
    named = [item.split("=", 1) for item in args.reports]
    reports = {name: parse(path) for name, path in named}
    base_name = named[0][0]
    endpoints = list(reports[base_name])
    print("| parasitics | worst slack | mean slack | mean data delay | mean launch clock | data-stage capacitance |")
    print("|---|---|---|---|---|---|")
    for name, _ in named:
        paths = [reports[name][end] for end in endpoints if end in reports[name]]
        shared = [(reports[name][end], reports[base_name][end]) for end in endpoints if end in reports[name]]
        cap = sum(c for p, b in shared for stage, c in p["caps"].items() if stage in b["caps"])
        base_cap = sum(c for p, b in shared for stage, c in b["caps"].items() if stage in p["caps"])
        print(f"| {name} | {min(p['slack'] for p in paths):.3f} | {statistics.mean(p['slack'] for p in paths):.3f} | "
              f"{statistics.mean(p['data'] for p in paths):.3f} | {statistics.mean(p['launch'] for p in paths):.3f} | "
              f"{cap / base_cap:.3f} of {base_name} |")
    print(f"\n{len(endpoints)} endpoints, the worst of {base_name}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Restart the flow from the first stage whose inputs changed in content.

The flow's own make rules compare file dates, so a fresh checkout beside an old build folder would rebuild
everything, and an edited file with an old date would rebuild nothing.  Each stage here has a key: a hash of
the previous stage's key, the flow variables given on the command line, and the content of the stage's own
input files.  'sync' keeps the results of every stage whose key matches the one saved when it was built,
touching them in stage order so that make takes them as current, and removes the results of the first stage
whose key differs and of every later stage.  'save' records the keys of the stages that now have a result.
"""
import argparse
import hashlib
import json
import os
import pathlib
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

# stage, result prefix, inputs
STAGES = [
    ("synth", "1_", ["design.json", "@rtl", "flow/config.mk", "flow/synth_keep.tcl", "flow/scan_replace.tcl",
                     "flow/pimc_func.sdc"]),
    ("floorplan", "2_", ["flow/outline.tcl", "flow/floorplan.tcl", "flow/tracks.tcl", "flow/fastroute.tcl",
                         "flow/pdn.tcl"]),
    ("place", "3_", ["flow/pins.tcl", "flow/scan_stitch.tcl", "flow/global_place.tcl", "flow/detail_place.tcl",
                     "flow/post_detail_place.tcl", "flow/fence.tcl", "scripts/engine.py", "flow/layer_rc.tcl"]),
    ("cts", "4_", ["flow/pre_cts.tcl", "flow/post_cts.tcl", "flow/clock_fix.tcl", "flow/clock_gates.tcl",
                   "flow/useful_skew.tcl", "flow/fence.tcl", "scripts/engine.py"]),
    ("route", "5_", ["flow/pre_global_route.tcl", "flow/fence.tcl", "scripts/engine.py", "flow/eco.tcl", "flow/read_spef.tcl",
                     "flow/pre_fillcell.tcl", "flow/notch_fill.tcl", "flow/notch_fill.py"]),
    ("finish", "6_", []),
]


def input_files(names):
    files = []
    for name in names:
        if name == "@rtl":
            design = json.loads((ROOT / "design.json").read_text())
            files.extend(design["files"])
        else:
            files.append(name)
    return files


def stage_keys(variables):
    keys = {}
    previous = hashlib.sha256(" ".join(sorted(variables)).encode()).hexdigest()
    for name, _, inputs in STAGES:
        digest = hashlib.sha256(previous.encode())
        for path in input_files(inputs):
            digest.update(path.encode())
            digest.update((ROOT / path).read_bytes())
        previous = digest.hexdigest()
        keys[name] = previous
    return keys


# results of synthesis without its prefix, which make also compares with the sources
SYNTH_EXTRAS = ["clock_period.txt", "mem.json"]


def results_of(results, prefix):
    files = sorted(p for p in results.iterdir() if p.name.startswith(prefix) and p.is_file())
    if prefix == "1_":
        files = [results / name for name in SYNTH_EXTRAS if (results / name).is_file()] + files
    return files


def newest_source():
    newest = 0.0
    for folder, folders, files in os.walk(ROOT):
        if pathlib.Path(folder) == ROOT:
            folders[:] = [name for name in folders if name not in ("build", ".git")]
        for name in files:
            newest = max(newest, os.lstat(os.path.join(folder, name)).st_mtime)
    return newest


def sync(results, keys):
    saved_path = results / "stage_keys.json"
    saved = json.loads(saved_path.read_text()) if saved_path.exists() else {}
    kept = []
    kept_stages = []
    changed = None
    for name, prefix, _ in STAGES:
        if changed is None and saved.get(name) == keys[name] and results_of(results, prefix):
            kept.extend(results_of(results, prefix))
            kept_stages.append(name)
            continue
        if changed is None:
            changed = name
        for path in results_of(results, prefix):
            path.unlink()
    # A checkout made seconds ago has sources newer than stamps in the past, and make would rebuild from them.
    now = time.time()
    wait = newest_source() + 1 - (now - len(kept))
    if kept and wait > 0:
        time.sleep(wait)
        now = time.time()
    for index, path in enumerate(kept):
        stamp = now - len(kept) + index
        os.utime(path, (stamp, stamp))
    print(f"stages kept: {' '.join(kept_stages) or 'none'}, rebuilt from: {changed or 'none'}")


def save(results, keys):
    saved = {}
    for name, prefix, _ in STAGES:
        if not results_of(results, prefix):
            break
        saved[name] = keys[name]
    (results / "stage_keys.json").write_text(json.dumps(saved, indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["sync", "save"])
    parser.add_argument("results", type=pathlib.Path)
    parser.add_argument("variables", nargs="*", help="flow variables given on make's command line")
    args = parser.parse_args()
    args.results.mkdir(parents=True, exist_ok=True)
    keys = stage_keys(args.variables)
    if args.action == "sync":
        sync(args.results, keys)
    else:
        save(args.results, keys)


if __name__ == "__main__":
    main()

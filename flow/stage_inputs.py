#!/usr/bin/env python3
# Input stamps of the flow's stages, run inside the flow's make
#
# A stage's inputs are the settings that the flow documents for it, the
# settings that its own hook scripts read, and the content of every project
# file among their values. Files outside the project (the kit) count by path.

import argparse
import glob
import hashlib
import os
import re
import sys

import yaml

# Stage: the flow's names for it in variables.yaml, and its outputs
STAGES = {
    "synth": (["synth"], ["1_*"]),
    "floorplan": (["floorplan"], ["2_*"]),
    "place": (["place"], ["3_*"]),
    "cts": (["cts"], ["4_*"]),
    "route": (["grt", "route"], ["5_*", "route.guide"]),
    "finish": (["final"], ["6_*"]),
}

# Libraries, cells and wire models reach every stage
EVERY_STAGE = [
    "PLATFORM", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "ADDITIONAL_LIBS",
    "LIB_FILES", "CORNER", "CORNERS", "SLOW_LIB_FILES", "FAST_LIB_FILES",
    "TYPICAL_LIB_FILES", "DONT_USE_CELLS", "ASAP7_USE_VT", "SLEW_MARGIN",
    "CAP_MARGIN", "SET_RC_TCL", "LAYER_PARASITICS_FILE", "PLATFORM_TCL",
]

# Settings that variables.yaml gives no stage
EXTRA = {
    "synth": ["SYNTH_SCRIPT"],
    "route": ["FASTROUTE_TCL", "RECOVER_POWER"],
    "finish": ["USE_FILL", "FILL_CONFIG", "RCX_RULES", "GDS_FILES", "SEAL_GDS"],
}

ENV_READ = re.compile(
    r"::env\((\w+)\)|env_var_(?:or_empty|exists_and_non_empty|equals) (\w+)")


def file_sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stage_settings(stage, documented):
    names = set(EVERY_STAGE) | set(EXTRA.get(stage, []))
    for name, entry in documented.items():
        if set(entry.get("stages") or []) & set(STAGES[stage][0]):
            names.add(name)
    return names


def stage_inputs(stage, documented, root):
    """Item name to sha1, and the project files among them."""
    items = {}
    files = set()
    pending = sorted(stage_settings(stage, documented))
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        value = os.environ.get(name, "")
        items["setting " + name] = hashlib.sha1(value.encode()).hexdigest()
        for word in value.split():
            path = os.path.realpath(word)
            if not os.path.isfile(path) or not path.startswith(root + os.sep):
                continue
            files.add(path)
            items["file " + os.path.relpath(path, root)] = file_sha1(path)
            # A hook's or a constraint file's own settings count as the stage's
            if path.endswith((".tcl", ".sdc")):
                with open(path, errors="replace") as stream:
                    for match in ENV_READ.finditer(stream.read()):
                        pending.append(match.group(1) or match.group(2))
    return items, files


def stage_outputs(stage):
    results = os.environ["RESULTS_DIR"]
    found = []
    for pattern in STAGES[stage][1]:
        found += glob.glob(os.path.join(results, pattern))
    return found


def read_items(path):
    items = {}
    if os.path.exists(path):
        with open(path) as stream:
            for line in stream:
                digest, _, name = line.rstrip("\n").partition(" ")
                items[name] = digest
    return items


def write_items(path, items):
    with open(path, "w") as stream:
        for name in sorted(items):
            stream.write(f"{items[name]} {name}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "record"])
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("stages", nargs="+", choices=list(STAGES))
    args = parser.parse_args()

    with open(os.path.join(os.environ["SCRIPTS_DIR"], "variables.yaml")) as stream:
        documented = yaml.safe_load(stream)
    root = os.path.realpath(args.root)
    os.makedirs(args.stamps, exist_ok=True)
    design = os.environ["DESIGN_NAME"]

    project_files = set()
    for stage in args.stages:
        items, files = stage_inputs(stage, documented, root)
        project_files |= files
        stamp = os.path.join(args.stamps, stage + ".inputs")
        if not stage_outputs(stage):
            continue
        if args.action == "record":
            write_items(stamp, items)
            continue

        # Results without a stamp come from a run that was stopped
        recorded = read_items(stamp)
        if not recorded:
            print(f"{design}: {stage} has results but no input stamp, redoing it",
                  file=sys.stderr)
            print(stage)
            continue
        changed = sorted(name for name in set(items) | set(recorded)
                         if items.get(name) != recorded.get(name))
        if changed:
            print(f"{design}: {stage} inputs changed: {', '.join(changed[:8])}"
                  + (f" and {len(changed) - 8} more" if len(changed) > 8 else ""),
                  file=sys.stderr)
            print(stage)

    # The flow's make must not redo a stage for a file's date alone
    with open(os.path.join(args.stamps, "assume_old.txt"), "w") as stream:
        for path in sorted(project_files):
            stream.write(path + "\n")


if __name__ == "__main__":
    main()

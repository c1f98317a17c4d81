#!/usr/bin/env python3
"""Flat timing and clock latency through the partitions, one sta session per corner and mode."""

import argparse
import re
import shutil
from pathlib import Path

from simulation import CheckError, fail, require, run

CHECK = "check-flat"
SCRIPT = Path(__file__).with_name("flat_timing.tcl")
PARTITIONS = ("u_line0", "u_line1", "u_line2", "u_line3")

# Insertion on clk_os and through a divider, skew within a partition and over
# the hierarchy (ps). Alone, the partition is held to its share of the
# insertion, 350 ps and 465 ps through the divider.
LIMITS = {
    "gomphrena_ec": {"insertion": 600.0, "divided": 715.0, "partition_skew": 80.0, "skew": 100.0},
    "ec_line": {"insertion": 350.0, "divided": 465.0, "partition_skew": 80.0, "skew": 80.0},
}

SETUP_CHECKS = ("no_clock", "multiple_clock", "loops", "generated_clocks")

NUMBER = r"-?\d+\.\d+"
LINES = {
    "design": re.compile(r"flat design (\S+) corner (\S+) mode (\S+)$"),
    "annotation": re.compile(r"flat annotation missing (\d+) partial (\d+) dangling (\d+)$"),
    "check": re.compile(r"flat check (\w+) (\d+)$"),
    "slack": re.compile(rf"flat slack (setup|hold) (\S+) (?:({NUMBER}) ({NUMBER}) (\d+)|none)$"),
    "path": re.compile(rf"flat path (setup|hold) (\S+) ({NUMBER}) (\S+) (\S+)$"),
    "registers": re.compile(r"flat registers (\d+) unclocked (\d+) multiple (\d+) falling (\d+) unrisen (\d+)$"),
    "srams": re.compile(rf"flat srams (\d+) ({NUMBER}) ({NUMBER})$"),
    "clock": re.compile(rf"flat clock (\S+) (\d+)(?: ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}))?$"),
    "family": re.compile(rf"flat family (\S+) (\d+) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}|none) ({NUMBER}|none)$"),
    "extreme": re.compile(rf"flat extreme (\S+) (earliest|latest) ({NUMBER}) (\S+)$"),
    "report": re.compile(r"flat report (\S+)$"),
    "done": re.compile(r"flat done$"),
}


def parse(output, log):
    """Sorts every line of a session's output by kind; any other line stops the check."""
    found = {kind: [] for kind in LINES}
    for number, line in enumerate(output.splitlines(), start=1):
        for kind, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                found[kind].append(match.groups())
                break
        else:
            raise CheckError(f"unparsed line {number} of the output in {log}: {line.strip()[:160]}")
    return found


def judge(found, level, corner, mode):
    """The session's figures and the reasons it fails, if any."""
    problems = []
    limits = LIMITS[level]
    if found["design"] != [(level, corner, mode)]:
        problems.append("the session did not name this level, corner and mode")
    if not found["done"]:
        problems.append("the session stopped before its end")
        return {}, problems
    for kind, count in (("annotation", 1), ("registers", 1), ("check", len(SETUP_CHECKS)), ("report", 1)):
        if len(found[kind]) != count:
            problems.append(f"{len(found[kind])} {kind} lines where {count} belong")
    if sorted(name for name, _ in found["check"]) != sorted(SETUP_CHECKS):
        problems.append("the setup checks differ from " + ", ".join(SETUP_CHECKS))

    for missing, partial, dangling in found["annotation"]:
        if int(missing) or int(partial):
            problems.append(f"{missing} drivers without parasitics and {partial} partly without")
    for name, count in found["check"]:
        if int(count):
            problems.append(f"check_setup -{name} found {count}")
    for total, unclocked, multiple, falling, unrisen in found["registers"]:
        for count, what in ((unclocked, "without a clock"), (multiple, "with more than one clock"),
                            (falling, "on a falling edge"), (unrisen, "that no rising clock edge reaches")):
            if int(count):
                problems.append(f"{count} of {total} registers {what}")

    figures = {}
    for side in ("setup", "hold"):
        timed = [(group, float(worst), float(total), int(count))
                 for kind, group, worst, total, count in found["slack"] if kind == side and worst is not None]
        if not timed:
            problems.append(f"no {side} paths")
            continue
        figures[side] = min(timed, key=lambda entry: entry[1])
        figures[f"{side}_total"] = sum(entry[2] for entry in timed)
        for group, worst, total, count in timed:
            if worst < 0:
                problems.append(f"{side} slack {worst:.1f} ps in {group}, {count} endpoints, total {total:.1f} ps")

    family = {scope: values for scope, *values in found["family"]}
    scopes = ["all"] + (["top", *PARTITIONS] if level == "gomphrena_ec" else [])
    absent = [scope for scope in scopes if scope not in family]
    if absent:
        problems.append("no clock latency for " + ", ".join(absent))
        return figures, problems

    registers, low, high, spread, direct, divided = family["all"]
    figures["insertion"] = float(direct)
    figures["divided"] = None if divided == "none" else float(divided)
    figures["skew"] = float(spread)
    if float(direct) > limits["insertion"]:
        problems.append(f"insertion {float(direct):.1f} ps on clk_os, above {limits['insertion']:.0f}")
    if divided != "none" and float(divided) > limits["divided"]:
        problems.append(f"insertion {float(divided):.1f} ps through a divider, above {limits['divided']:.0f}")
    if float(spread) > limits["skew"]:
        problems.append(f"skew {float(spread):.1f} ps over {registers} registers, above {limits['skew']:.0f}")
    inside = PARTITIONS if level == "gomphrena_ec" else ("all",)
    figures["partition_skew"] = max(float(family[scope][3]) for scope in inside)
    for scope in inside:
        if float(family[scope][3]) > limits["partition_skew"]:
            problems.append(f"skew {float(family[scope][3]):.1f} ps within {scope}, "
                            f"above {limits['partition_skew']:.0f}")
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LIMITS), default="gomphrena_ec")
    parser.add_argument("--top-results", help="the top's results folder, with 6_final.v and 6_final.spef")
    parser.add_argument("--line-results", required=True, help="the partition's results folder")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    level = arguments.level
    build = Path(arguments.build)

    sta = shutil.which("sta")
    if sta is None:
        fail(CHECK, "sta is not on the PATH")
    inputs = [SCRIPT, Path(arguments.line_results) / "6_final.v", Path(arguments.line_results) / "6_final.spef"]
    inputs += [Path(arguments.constraints) / f"{name}.{mode}.sdc"
               for mode in arguments.modes for name in {level, "ec_line"}]
    if level == "gomphrena_ec":
        if not arguments.top_results:
            fail(CHECK, "the top's results folder is needed for the flat top")
        inputs += [Path(arguments.top_results) / "6_final.v", Path(arguments.top_results) / "6_final.spef"]
    try:
        require(inputs)
    except CheckError as error:
        fail(CHECK, str(error))

    rows = []
    failures = []
    for corner in arguments.corners:
        for mode in arguments.modes:
            name = f"{level}_{corner}_{mode}"
            log = build / f"{name}.log"
            environment = {
                "FLAT_LEVEL": level,
                "FLAT_CORNER": corner,
                "FLAT_MODE": mode,
                "FLAT_CONSTRAINTS": str(Path(arguments.constraints).resolve()),
                "FLAT_LINE_RESULTS": str(Path(arguments.line_results).resolve()),
                "FLAT_TOP_RESULTS": str(Path(arguments.top_results or ".").resolve()),
                "FLAT_REPORT": str((build / f"{name}.rpt").resolve()),
                "FLOW_HOME": arguments.flow_home,
            }
            command = [sta, "-threads", str(arguments.threads), "-no_init", "-no_splash", "-exit", str(SCRIPT)]
            try:
                output = run(command, log, arguments.timeout, environment)
                found = parse(output, log)
            except CheckError as error:
                failures.append(f"{corner} {mode}: {error}")
                continue
            figures, problems = judge(found, level, corner, mode)
            failures += [f"{corner} {mode}: {problem}" for problem in problems]
            rows.append((corner, mode, figures, found))

    for corner, mode, figures, found in rows:
        print(f"\n{level}, {corner} corner, {mode} mode (ps)")
        print(f"  {'side':<6} {'group':<16} {'WNS':>9} {'TNS':>10} {'failing':>8}")
        for side, group, worst, total, count in found["slack"]:
            if worst is not None:
                print(f"  {side:<6} {group:<16} {float(worst):9.1f} {float(total):10.1f} {int(count):8d}")
        print(f"  {'scope':<8} {'registers':>9} {'earliest':>9} {'latest':>9} {'skew':>7} "
              f"{'insertion':>10} {'divided':>8}")
        for scope, registers, low, high, spread, direct, divided in found["family"]:
            print(f"  {scope:<8} {registers:>9} {float(low):9.1f} {float(high):9.1f} {float(spread):7.1f} "
                  f"{float(direct):10.1f} {divided if divided == 'none' else f'{float(divided):.1f}':>8}")
        for count, low, high in found["srams"]:
            print(f"  {count} SRAM clock pins (not in the skew), {float(low):.1f} to {float(high):.1f}")
        for side, scope, slack, start, end in found["path"]:
            print(f"  worst {side} ({scope}) {float(slack):.1f}: {start} -> {end}")
        for side in ("setup", "hold"):
            if side in figures:
                group, worst, _, _ = figures[side]
                print(f"FIGURE {side}_wns_{corner}_{mode} {worst:.1f}")
        for key in ("insertion", "divided", "skew", "partition_skew"):
            if figures.get(key) is not None:
                print(f"FIGURE {key}_{corner}_{mode} {figures[key]:.1f}")

    if failures:
        fail(CHECK, f"{level}: " + "; ".join(failures))
    print(f"{CHECK} PASS: {level} flat in {len(rows)} sessions, no negative slack, "
          f"insertion and skew within their limits")


if __name__ == "__main__":
    main()

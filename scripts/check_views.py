#!/usr/bin/env python3
"""Boundary paths of the flat run read again through the Liberty views."""

import argparse
import csv
import re
import shutil
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_flat import LINES as FLAT_LINES, SETUP_CHECKS
from simulation import CheckError, fail, require, run

CHECK = "check-views"
SCRIPT = Path(__file__).with_name("view_timing.tcl")
HELPERS = [Path(__file__).with_name(name) for name in ("flat_timing.tcl", "view_constraints.tcl")]
CLASSES = {
    "partition_in": "into a partition",
    "partition_out": "out of a partition",
    "port_in": "top input port",
    "port_out": "top output port",
}
CORNER = {"setup": "slow", "hold": "fast"}
FUNCTION_VIEWS = "function"

NUMBER = r"-?\d+\.\d+"
LINES = {
    "design": FLAT_LINES["design"],
    "annotation": FLAT_LINES["annotation"],
    "check": FLAT_LINES["check"],
    "view_design": re.compile(r"views design (partition|block) corner (\S+) mode (\S+) check (\S+)$"),
    "path": re.compile(rf"views path (\w+) (\d+) ({NUMBER}) ({NUMBER}) (\S+) (\S+) (\S+) (\S+) (\S+)$"),
    "crossing": re.compile(rf"views crossing (\w+) (\d+) ({NUMBER}) (\S+) (\S+)$"),
    "class": re.compile(r"views class (\w+) (\d+)$"),
    "reference": re.compile(rf"views reference (\S+) ({NUMBER}) ({NUMBER}) (\S+)$"),
    "reading": re.compile(rf"views reading (\w+) (\d+) (?:({NUMBER}) ({NUMBER}) (\S+) (\S+) (\S+) (\S+)|(none))$"),
    "dropped": re.compile(r"views dropped (.+?): (.+)$"),
    "done": re.compile(r"views done$"),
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
    if not found["done"]:
        raise CheckError(f"the session stopped before its end, see {log}")
    return found


def session_problems(found, annotated):
    problems = []
    if annotated:
        if len(found["annotation"]) != 1 or len(found["check"]) != len(SETUP_CHECKS):
            problems.append("no parasitic annotation or setup check lines")
        for missing, partial, _ in found["annotation"]:
            if int(missing) or int(partial):
                problems.append(f"{missing} drivers without parasitics and {partial} partly without")
        for name, count in found["check"]:
            if int(count):
                problems.append(f"check_setup -{name} found {count}")
    return problems


def divided(clock):
    return re.search(r"(^|/)clk_[hq]$", clock) is not None


def cause(row):
    """Names the cause of a view reading well below the flat one."""
    inside_clocks = [row["start_clock"], row["end_clock"]]
    if row["check"] == "setup" and any(divided(clock) for clock in inside_clocks):
        clock = next(clock for clock in inside_clocks if divided(clock))
        return f"clk_h/clk_q path ({clock}) timed on clk_os in one period"
    outward = row["class"] in ("partition_out", "port_out")
    register = row["start"] if outward else row["end"]
    worst_register = row["crossing_start"] if outward else row["crossing_end"]
    if worst_register != register and row["crossing_slack"] < row["flat"] - 1.0:
        return (f"a worst internal register that differs from the flat path's: {worst_register} "
                f"at {row['crossing_slack']:+.1f} flat")
    shift = row["view_arrival"] - row["flat_arrival"]
    if outward:
        return (f"the view's single clock-to-output table, from the late arrival "
                f"(boundary arrival {shift:+.1f} against flat)")
    return f"the view's check margin at the pin (boundary arrival {shift:+.1f} against flat)"


def judge(row, tolerance, pessimism, listed):
    difference = row["view"] - row["flat"]
    row["difference"] = difference
    if difference > tolerance:
        if listed:
            return "listed", f"optimistic by {difference:.1f}, {listed}"
        shift = row["view_arrival"] - row["flat_arrival"]
        return "FAIL", f"view optimistic by {difference:.1f} (boundary arrival {shift:+.1f} against flat)"
    note = f", {listed}" if listed else ""
    if difference < -pessimism:
        return "pessimistic", cause(row) + note
    return "ok", note.lstrip(", ")


def session(arguments, reading, mode, check, inputs, build, extra):
    corner = CORNER[check]
    name = f"{reading}_{mode}_{check}"
    log = build / f"{name}.log"
    environment = {
        "VIEWS_READING": reading,
        "VIEWS_CHECK": check,
        "FLAT_LEVEL": "gomphrena_ec",
        "FLAT_CORNER": corner,
        "FLAT_MODE": mode,
        "FLAT_CONSTRAINTS": str(Path(arguments.constraints).resolve()),
        "FLAT_LINE_RESULTS": str(inputs / "line"),
        "FLAT_TOP_RESULTS": str(inputs / "top"),
        "FLAT_REPORT": str((build / f"{name}.rpt").resolve()),
        "FLOW_HOME": arguments.flow_home,
        **extra,
    }
    (build / f"{name}.rpt").unlink(missing_ok=True)
    command = [arguments.sta, "-threads", str(arguments.threads), "-no_init", "-no_splash", "-exit", str(SCRIPT)]
    return parse(run(command, log, arguments.timeout, environment), log), log


def wrapper(netlist, path):
    """A wrapper module holding the top's view as one cell, its ports wired straight out."""
    text = Path(netlist).read_text()
    module = re.search(r"^module gomphrena_ec\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if module is None:
        raise CheckError(f"no module gomphrena_ec in {netlist}")
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", module.group(2), re.M)
    if not declarations:
        raise CheckError(f"no port declarations in {netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"module block_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width.strip()} {name};" if width else f"  {direction} {name};"
              for direction, width, name in declarations]
    lines.append("  gomphrena_ec u_block (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return names


def mode_check(arguments, mode, check, inputs, build):
    """One mode and check: the flat run, then the partition's and the top's views."""
    corner = CORNER[check]
    problems = []
    found, log = session(arguments, "flat", mode, check, inputs, build, {
        "VIEWS_PATHS": str(arguments.paths), "VIEWS_SEARCH": str(arguments.search)})
    if found["design"] != [("gomphrena_ec", corner, mode)]:
        problems.append(f"{log} does not name this corner and mode")
    problems += session_problems(found, annotated=True)
    counts = {name: int(count) for name, count in found["class"]}
    rows = {}
    for class_name, index, slack, arrival, start, pin, end, start_clock, end_clock in found["path"]:
        rows[(class_name, int(index))] = {
            "class": class_name, "mode": mode, "check": check, "corner": corner, "start": start, "pin": pin,
            "end": end, "flat": float(slack), "flat_arrival": float(arrival), "start_clock": start_clock,
            "end_clock": end_clock}
    for class_name, index, slack, start, end in found["crossing"]:
        rows[(class_name, int(index))].update(crossing_slack=float(slack), crossing_start=start, crossing_end=end)
    for key, row in rows.items():
        if "crossing_slack" not in row:
            problems.append(f"no flat path through the crossing of {row['start']} -> {row['pin']} -> {row['end']}")
    for class_name in CLASSES:
        if not counts.get(class_name):
            problems.append(f"no flat path of the class {CLASSES[class_name]}")
        elif counts[class_name] < arguments.paths:
            print(f"  {mode} {check}: {CLASSES[class_name]} has {counts[class_name]} crossings, "
                  f"fewer than {arguments.paths}")
    references = {clock: (late, early) for clock, late, early, _ in found["reference"]}

    notes = []
    line_view = Path(arguments.line_views.format(corner=corner))
    top_views = arguments.top_views_shift if mode == "shift" else arguments.top_views_func
    through_function = top_views == FUNCTION_VIEWS
    if through_function:
        top_views = arguments.top_views_func
        notes.append(f"{mode}: no {mode} view of the top was given, so its ports are read through "
                     f"the function view and listed without a verdict")
    top_view = Path(top_views.format(corner=corner))
    for reading, view, classes in (("partition", line_view, ("partition_in", "partition_out")),
                                   ("block", top_view, ("port_in", "port_out"))):
        selected = [row for key, row in sorted(rows.items()) if row["class"] in classes]
        if not selected:
            continue
        rows_file = build / f"{reading}_{mode}_{check}.rows"
        rows_file.write_text("".join(f"{row['class']} {key[1]} {row['start']} {row['pin']} {row['end']}\n"
                                     for key, row in sorted(rows.items()) if row["class"] in classes))
        extra = {"VIEWS_LIBERTY": str(view.resolve()), "VIEWS_ROWS": str(rows_file.resolve()),
                 "VIEWS_TOP_NETLIST": str(inputs / "top" / "6_final.v"),
                 "VIEWS_TOP_SPEF": str(inputs / "top" / "6_final.spef")}
        if reading == "block":
            extra["VIEWS_WRAPPER"] = str((build / "block_wrapper.v").resolve())
            extra["VIEWS_REFERENCES"] = " ".join(f"{clock} {{{late} {early}}}"
                                                 for clock, (late, early) in references.items())
        try:
            view_found, view_log = session(arguments, reading, mode, check, inputs, build, extra)
        except CheckError as error:
            problems.append(str(error))
            continue
        if view_found["view_design"] != [(reading, corner, mode, check)]:
            problems.append(f"{view_log} does not name this reading, corner and mode")
        problems += session_problems(view_found, annotated=reading == "partition")
        for reason, statement in view_found["dropped"]:
            notes.append(f"{mode}: the wrapper drops `{statement}`: {reason}")
        for class_name, index, slack, arrival, start, end, start_clock, end_clock, none in view_found["reading"]:
            row = rows[(class_name, int(index))]
            if none:
                problems.append(f"the {reading} view gives no path for {row['start']} -> {row['pin']} -> "
                                f"{row['end']} ({mode} {check})")
                continue
            row.update(view=float(slack), view_arrival=float(arrival), view_start=start, view_end=end)
        for key, row in rows.items():
            if row["class"] in classes and "view" not in row and not any(
                    row["start"] in problem and row["end"] in problem for problem in problems):
                problems.append(f"no {reading} reading for {row['start']} -> {row['end']} ({mode} {check})")

    for key, row in rows.items():
        if "view" not in row or "crossing_slack" not in row:
            continue
        # The top's sign-off reads shift through the partition's function
        # views, so those rows are listed; the top's own shift views are
        # written with the partition's shift views and are held to the limit.
        listed = ""
        if mode == "shift" and row["class"].startswith("partition"):
            listed = "shift read through the partition's function view"
        elif through_function:
            listed = f"{mode} read through the top's function view"
        row["verdict"], row["cause"] = judge(row, arguments.tolerance, arguments.pessimism, listed)
    return [row for _, row in sorted(rows.items()) if "verdict" in row], problems, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--line-netlist", required=True)
    parser.add_argument("--line-spef", required=True)
    parser.add_argument("--line-views", required=True, help="the partition's Liberty views, with {corner}")
    parser.add_argument("--top-views-func", required=True, help="the top's function views, with {corner}")
    parser.add_argument("--top-views-shift", required=True,
                        help=f"the top's shift views, with {{corner}}, or '{FUNCTION_VIEWS}' to read shift "
                             f"through the function views")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
    parser.add_argument("--checks", nargs="+", default=["setup", "hold"], choices=["setup", "hold"])
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--search", type=int, default=200, help="paths searched per path group and class")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps a view may read better than flat")
    parser.add_argument("--pessimism", type=float, default=10.0, help="ps below flat that needs a cause")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=2, help="threads of each sta session")
    parser.add_argument("--jobs", type=int, default=2, help="sta sessions at a time")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    began = time.time()
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)

    arguments.sta = shutil.which("sta")
    if arguments.sta is None:
        fail(CHECK, "sta is not on the PATH")
    views = []
    for mode in arguments.modes:
        for check in arguments.checks:
            views.append(Path(arguments.line_views.format(corner=CORNER[check])))
            for pattern in (arguments.top_views_func, arguments.top_views_shift if mode == "shift" else ""):
                if pattern and pattern != FUNCTION_VIEWS:
                    views.append(Path(pattern.format(corner=CORNER[check])))
    inputs = [SCRIPT, *HELPERS, arguments.top_netlist, arguments.top_spef, arguments.line_netlist,
              arguments.line_spef, *dict.fromkeys(views)]
    inputs += [Path(arguments.constraints) / f"{name}.{mode}.sdc"
               for mode in arguments.modes for name in ("gomphrena_ec", "ec_line")]
    try:
        require(inputs)
    except CheckError as error:
        fail(CHECK, str(error))

    # flat_timing.tcl reads each level's 6_final.v and 6_final.spef from a folder
    folder = (build / "inputs").resolve()
    for level, netlist, spef in (("top", arguments.top_netlist, arguments.top_spef),
                                 ("line", arguments.line_netlist, arguments.line_spef)):
        (folder / level).mkdir(parents=True, exist_ok=True)
        for link, target in (("6_final.v", netlist), ("6_final.spef", spef)):
            path = folder / level / link
            path.unlink(missing_ok=True)
            path.symlink_to(Path(target).resolve())
    try:
        wrapper(arguments.top_netlist, build / "block_wrapper.v")
    except CheckError as error:
        fail(CHECK, str(error))

    tasks = [(mode, check) for mode in arguments.modes for check in arguments.checks]
    rows, failures, notes = [], [], []
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {task: pool.submit(mode_check, arguments, *task, folder, build) for task in tasks}
        for (mode, check), future in futures.items():
            try:
                task_rows, problems, task_notes = future.result()
            except CheckError as error:
                failures.append(f"{mode} {check}: {error}")
                continue
            rows += task_rows
            failures += [f"{mode} {check}: {problem}" for problem in problems]
            notes += [note for note in task_notes if note not in notes]

    order = list(CLASSES)
    rows.sort(key=lambda row: (order.index(row["class"]), arguments.modes.index(row["mode"]),
                               arguments.checks.index(row["check"]), row["flat"]))
    columns = ["class", "mode", "check", "corner", "startpoint", "boundary pin", "endpoint",
               "flat slack", "view slack", "difference", "verdict", "cause"]
    table = [[CLASSES[row["class"]], row["mode"], row["check"], row["corner"], row["start"], row["pin"], row["end"],
              f"{row['flat']:.1f}", f"{row['view']:.1f}", f"{row['difference']:+.1f}", row["verdict"], row["cause"]]
             for row in rows]
    with open(build / "views.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(columns)
        writer.writerows(table)
    widths = [max(len(str(line[index])) for line in [columns] + table) for index in range(len(columns) - 1)]
    text = [" ".join(str(value).ljust(width) for value, width in zip(line, widths)) + " " + line[-1]
            for line in [columns] + table]
    (build / "views.txt").write_text("\n".join(text + [""] + notes) + "\n")
    print("\n".join(text))
    for note in notes:
        print(note)

    print(f"\nworst difference by class (ps, view minus flat; {len(rows)} paths, "
          f"{(time.time() - began) / 60:.1f} min)")
    for class_name, label in CLASSES.items():
        for mode in arguments.modes:
            for check in arguments.checks:
                selected = [row for row in rows if (row["class"], row["mode"], row["check"]) == (class_name, mode, check)]
                if selected:
                    worst = max(selected, key=lambda row: row["difference"])
                    least = min(row["difference"] for row in selected)
                    print(f"  {label:<20} {mode:<5} {check:<5} {len(selected):2d} paths, {least:+.1f} to "
                          f"{worst['difference']:+.1f}, the highest at {worst['start']} -> {worst['pin']}")
    optimistic = [row for row in rows if row["verdict"] == "FAIL"]
    for row in optimistic:
        failures.append(f"{CLASSES[row['class']]} {row['mode']} {row['check']}: {row['start']} -> {row['pin']} -> "
                        f"{row['end']} reads {row['view']:+.1f} through the view against {row['flat']:+.1f} flat")
    print(f"table in {build / 'views.txt'} and {build / 'views.csv'}")
    if failures:
        fail(CHECK, f"{len(optimistic)} paths read more than {arguments.tolerance:.0f} ps better through the views; "
             + "; ".join(failures))
    listed = sum(row["verdict"] == "listed" for row in rows)
    print(f"{CHECK} PASS: {len(rows)} boundary paths, none read more than {arguments.tolerance:.0f} ps better "
          f"through the views ({listed} listed)")


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Static IR drop of the partition and the top, added per rail."""

import argparse
import json
import re
import sys

CHECK = "check-ir"
RAILS = ("VDD", "VSS")
DROP = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\)")


def fail(message):
    print(f"{CHECK} FAIL: {message}")
    sys.exit(1)


def drops(report_path):
    try:
        with open(report_path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path}: {error}")
    ir = report.get("checks", {}).get("ir")
    if not ir or ir.get("status") != "pass":
        fail(f"{report_path} has no passing ir check")
    found = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            fail(f"{report_path}: cannot read '{item.get('text')}' of {name}")
        found[name[len("drop/"):]] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        fail(f"{report_path} gives no drop for {', '.join(missing)}")
    return report.get("name", report_path), found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the supply per rail")
    arguments = parser.parse_args()

    partition_name, partition = drops(arguments.partition)
    top_name, top = drops(arguments.top)
    failed = []
    for rail in RAILS:
        total = partition[rail] + top[rail]
        verdict = "pass" if total <= arguments.limit else "FAIL"
        print(f"{rail}: {partition_name} {partition[rail]:.3f} % + {top_name} {top[rail]:.3f} % "
              f"= {total:.3f} % (at most {arguments.limit}) {verdict}")
        if total > arguments.limit:
            failed.append(rail)
    if failed:
        fail(f"drop over {arguments.limit} % on {', '.join(failed)}")
    print(f"{CHECK} PASS: both rails within {arguments.limit} % with both levels added")


if __name__ == "__main__":
    main()

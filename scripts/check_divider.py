#!/usr/bin/env python3
"""Divider alignment in the zero-delay simulation of the top's and the partition's final netlists."""

import argparse
import re
from pathlib import Path

from simulation import CheckError, fail, require, run, verilate

CHECK = "check-divider"
SCENARIOS = ("sync", "reset")
STARTS = {
    "seed 1": ["+verilator+rand+reset+2", "+verilator+seed+1"],
    "seed 2": ["+verilator+rand+reset+2", "+verilator+seed+2"],
    "seed 3": ["+verilator+rand+reset+2", "+verilator+seed+3"],
    "all ones": ["+verilator+rand+reset+1", "+verilator+seed+4"],
}


def count_cells(netlist, cells):
    """Counts a netlist's cell instances, and those of physical-only cells."""
    physical = set(re.findall(r"^module (\w+) \(\);$", Path(cells).read_text(), flags=re.M))
    masters = re.findall(r"^ (\w+) (?:\\\S+|\w+)\s+\(", Path(netlist).read_text(), flags=re.M)
    return len(masters), sum(master in physical for master in masters)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--line-netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    # The partition's netlist defines ec_line, which the top's netlist instantiates.
    sources = ["scripts/check_divider_tb.sv", arguments.top_netlist, arguments.line_netlist,
               arguments.cells, *arguments.macros]
    try:
        require(sources)

        # Taps, fill and decap have port-less models, and the flow leaves them
        # out of its final netlists. A cell written with supply pins, which no
        # model has, stops the build.
        for level, netlist in (("top", arguments.top_netlist), ("partition", arguments.line_netlist)):
            total, physical = count_cells(netlist, arguments.cells)
            print(f"{level} netlist {netlist}: {total} cells, {physical} of them physical-only")

        binary = verilate("check_divider_tb", sources, arguments.build, arguments.threads)
        failed = []
        runs = 0
        for scenario in SCENARIOS:
            for start, plusargs in STARTS.items():
                log = f"{arguments.build}/{scenario}_{start.replace(' ', '_')}.log"
                output = run([str(binary), f"+scenario={scenario}", *plusargs], log, timeout=300)
                runs += 1
                print(f"{scenario}, {start}:")
                for line in output.splitlines():
                    if re.match(r"\s*(div_sync|rst_n low) sampled|ERROR|scenario ", line):
                        print("  " + line.strip())
                verdicts = [line for line in output.splitlines() if line.startswith("DIVIDER ")]
                if verdicts != ["DIVIDER PASS"]:
                    failed.append(f"{scenario}, {start}")
    except CheckError as error:
        fail(CHECK, str(error))

    if failed:
        fail(CHECK, "dividers out of phase or off their specified edges in " + "; ".join(failed))
    print(f"{CHECK} PASS: all five dividers in phase and on their specified edges in {runs} runs")


if __name__ == "__main__":
    main()

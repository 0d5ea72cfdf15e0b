#!/usr/bin/env python3
# ============================================================================
# design_json.py
# Design description of the speed grade's source copy
# ============================================================================
"""Writes release 2.0's design.json from release 1.2's source copy.

The speed grade keeps the RTL file list, bench, model and tests, moves
the core clock to the given period and runs every bench test at it.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="design.json of release 1.2's source copy")
    parser.add_argument("output", help="design.json to write")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--from-folder", default="build/eco/source/")
    parser.add_argument("--to-folder", default="build/fast/source/")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--config", required=True)
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        design = json.load(handle)

    def moved(path):
        if not path.startswith(arguments.from_folder):
            sys.exit(f"design_json: {path} is not under {arguments.from_folder}")
        return arguments.to_folder + path[len(arguments.from_folder):]

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])

    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit("design_json: no single clk entry")
    clocks[0]["period_ns"] = arguments.period_ns
    clocks[0]["target_ns"] = arguments.period_ns

    period = f"+period_ns={arguments.period_ns:.3f}"
    plusargs = design["bench"]["plusargs"]
    if any("period_ns" in entry for entry in plusargs):
        sys.exit("design_json: the bench already sets period_ns")
    design["bench"]["plusargs"] = [f"{entry} {period}" for entry in plusargs]

    design["flow"] = {"config": arguments.config, "sdc": [arguments.sdc]}

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()

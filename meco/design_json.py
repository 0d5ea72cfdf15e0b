#!/usr/bin/env python3
# ============================================================================
# design_json.py
# Design description of release 2.1's source copy
# ============================================================================
"""Writes release 2.1's design.json from release 2.0's source copy.

Release 2.1 keeps release 2.0's RTL file list, clocks, flow settings and
bench runs, moves every path to its own source copy and adds any new bench
runs at release 2.0's period.

Release 2.0 already has the twelve runs that the sign-off allows, so the
tests of STATUS.AXI_STRAY run inside its runs errors, registers and resets.
Each of them also runs alone with +test=NAME (stray, error, stray_error,
stray_clear, error_clear, status_read and stray_reset).
"""

import argparse
import json
import sys

FROM_FOLDER = "build/fast/source/"
TO_FOLDER = "build/meco/source/"

# Bench runs of the change, each with its own seed
NEW_RUNS = []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="design.json of release 2.0's source copy")
    parser.add_argument("output", help="design.json to write")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        design = json.load(handle)

    def moved(path):
        if not path.startswith(FROM_FOLDER):
            sys.exit(f"design_json: {path} is not under {FROM_FOLDER}")
        return TO_FOLDER + path[len(FROM_FOLDER):]

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])

    # Every run of release 2.0 names the same period
    plusargs = design["bench"]["plusargs"]
    periods = {entry.split("+period_ns=")[1] for entry in plusargs if "+period_ns=" in entry}
    if len(periods) != 1 or not all("+period_ns=" in entry for entry in plusargs):
        sys.exit("design_json: release 2.0's runs do not share one period")
    period = periods.pop()
    for run in NEW_RUNS:
        entry = f"{run} +period_ns={period}"
        if entry in plusargs:
            sys.exit(f"design_json: run '{run}' is already in the bench")
        plusargs.append(entry)

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()

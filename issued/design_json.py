#!/usr/bin/env python3
# ============================================================================
# design_json.py
# Design description of releases 1.4 and 2.2
# ============================================================================
"""Writes the design.json of a patched source copy from its base copy's.

Releases 1.4 and 2.2 keep the RTL file list, clocks, flow settings and
bench runs of releases 1.3 and 2.1, and move every path to their own source
copy. The new bench tests run inside the existing runs, since the sign-off
allows twelve.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="design.json of the base source copy")
    parser.add_argument("output", help="design.json to write")
    parser.add_argument("--from-folder", required=True)
    parser.add_argument("--to-folder", required=True)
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

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# endpoint_compare.py
# Endpoint slacks of release 2.1 against release 2.0
# ============================================================================
"""Compares the endpoint lists of meco/endpoints.tcl before and after the ECO.

Each list holds lines 'check mode corner pin slack' (ps). For every check
and mode the report gives the endpoints compared, how many lost more
than 1 ps, the largest loss and the lowest slack after. Endpoints that
only the second list holds are the change's own and are listed. The
check fails where an endpoint of the first list is missing from the
second, where a slack after is negative, or where a list cannot be read.
"""

import argparse
import shlex
import sys

LOSS_PS = 1.0


def fail(message):
    print(f"meco_endpoints: FAIL {message}")
    sys.exit(1)


def read(path):
    slacks = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = shlex.split(line)
            if len(words) != 5 or words[0] not in ("setup", "hold"):
                fail(f"line {number} of {path} is not 'check mode corner pin slack'")
            try:
                slack = float(words[4])
            except ValueError:
                fail(f"line {number} of {path} has no slack")
            slacks[(words[0], words[1], words[3])] = slack
    if not slacks:
        fail(f"{path} holds no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", nargs="+", help="lists of the start database")
    parser.add_argument("--after", nargs="+", required=True, help="lists of the final database")
    arguments = parser.parse_args()

    before = {}
    for path in arguments.before:
        before.update(read(path))
    after = {}
    for path in arguments.after:
        after.update(read(path))

    problems = []
    groups = sorted({(check, mode) for check, mode, _ in before})
    print(f"{'check':6} {'mode':6} {'compared':>8} {'lost >1ps':>9} {'largest loss':>12} "
          f"{'lowest after':>12}  endpoint of the largest loss")
    for check, mode in groups:
        keys = [key for key in before if key[0] == check and key[1] == mode]
        missing = [key for key in keys if key not in after]
        for key in missing:
            problems.append(f"{check} {mode} {key[2]} is missing after the ECO")
        common = [key for key in keys if key in after]
        losses = [(before[key] - after[key], key) for key in common]
        lost = sum(1 for loss, _ in losses if loss > LOSS_PS)
        largest, largest_key = max(losses) if losses else (0.0, ("", "", "-"))
        lowest = min((after[key] for key in common), default=float("nan"))
        print(f"{check:6} {mode:6} {len(common):8d} {lost:9d} {largest:12.2f} {lowest:12.2f}  {largest_key[2]}")

    new = sorted(key for key in after if key not in before)
    print(f"endpoints new after the ECO: {len(new)}")
    for key in new:
        print(f"  {key[0]} {key[1]} {key[2]} {after[key]:.2f}")

    negative = sorted((slack, key) for key, slack in after.items() if slack < 0)
    for slack, key in negative:
        problems.append(f"{key[0]} {key[1]} {key[2]} has {slack:.2f} ps")

    if problems:
        for problem in problems[:20]:
            print(f"meco_endpoints: {problem}")
        fail(f"{len(problems)} problems, first: {problems[0]}")
    print("meco_endpoints: PASS")


if __name__ == "__main__":
    main()

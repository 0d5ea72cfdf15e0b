#!/usr/bin/env python3
# ============================================================================
# endpoint_compare.py
# Each endpoint's slack after a power recovery against its slack before
# ============================================================================

# Reads two lists of scripts/endpoint_slacks.tcl. An endpoint breaks the
# release's rule where its slack after lies more than 0.01 ps below the
# lower of its slack before and the margin of its check (sign-off's: 10 ps
# setup at SS, 4 ps hold at FF). The same count against the stages'
# margins (15 and 5 ps) is given for information. An endpoint of the
# first list that the second lacks fails the check.
# Usage: endpoint_compare.py BEFORE AFTER [--setup 10] [--hold 4]
#        [--stage-setup 15] [--stage-hold 5]

import argparse
import shlex
import sys

NOISE = 0.01


def read(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = shlex.split(line)
            if len(words) != 4 or words[0] not in ("setup", "hold"):
                sys.exit(f"endpoint_compare: line {number} of {path} is not 'check corner pin slack'")
            try:
                slack = float(words[3])
            except ValueError:
                sys.exit(f"endpoint_compare: line {number} of {path} has no slack")
            pin = words[2][1:-1] if words[2].startswith("{") and words[2].endswith("}") else words[2]
            key = (words[0], pin)
            slacks[key] = min(slack, slacks.get(key, slack))
    if not slacks:
        sys.exit(f"endpoint_compare: {path} lists no endpoint")
    return slacks


def breaks(before, after, setup, hold):
    found = []
    for key, slack in before.items():
        if key not in after:
            continue
        floor = min(slack, setup if key[0] == "setup" else hold)
        if after[key] < floor - NOISE:
            found.append((key, slack, after[key], floor))
    return found


def main():
    parser = argparse.ArgumentParser(description="compares each endpoint's slack after a recovery with before")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--setup", type=float, default=10.0)
    parser.add_argument("--hold", type=float, default=4.0)
    parser.add_argument("--stage-setup", type=float, default=15.0)
    parser.add_argument("--stage-hold", type=float, default=5.0)
    arguments = parser.parse_args()

    before = read(arguments.before)
    after = read(arguments.after)
    missing = sorted(key for key in before if key not in after)
    for check in ("setup", "hold"):
        keys = [key for key in before if key[0] == check and key in after]
        lost = [before[key] - after[key] for key in keys if after[key] < before[key] - NOISE]
        print(f"endpoint_compare: {check}: {len(keys)} endpoints in both, {len(lost)} lost slack"
              + (f", at most {max(lost):.2f} ps" if lost else ""))
    stage = breaks(before, after, arguments.stage_setup, arguments.stage_hold)
    for check in ("setup", "hold"):
        items = [item for item in stage if item[0][0] == check]
        print(f"endpoint_compare: {check}: {len(items)} below the lower of their slack before and "
              f"{arguments.stage_setup if check == 'setup' else arguments.stage_hold:g} ps (the stages' margin)")
    failed = breaks(before, after, arguments.setup, arguments.hold)
    for key, slack, now, floor in sorted(failed, key=lambda item: item[2] - item[3])[:20]:
        print(f"endpoint_compare: {key[0]} {key[1]} {slack:.2f} -> {now:.2f} ps, floor {floor:.2f}")
    for key in missing[:10]:
        print(f"endpoint_compare: {key[0]} {key[1]} is not timed after")
    print(f"endpoint_compare: {len(failed)} endpoints below the lower of their slack before and "
          f"{arguments.setup:g} ps setup or {arguments.hold:g} ps hold, {len(missing)} not timed after")
    if failed or missing:
        print("endpoint_compare: FAIL")
        return 1
    print("endpoint_compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

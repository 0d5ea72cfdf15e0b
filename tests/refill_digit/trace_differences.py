#!/usr/bin/env python3
# ============================================================================
# trace_differences.py
# Miter comparisons that differ at a trace's last step
# ============================================================================

import sys


def last_values(path):
    names = {}
    values = {}

    with open(path) as trace:
        for line in trace:
            fields = line.split()
            if not fields:
                continue

            # Comparison wires of the miter
            if fields[0] == "$var" and len(fields) >= 5 and fields[4].startswith("cmp_"):
                names[fields[3]] = fields[4][len("cmp_"):]
                continue

            # Scalar and vector changes
            if fields[0][0] in "01xz" and len(fields) == 1:
                values[fields[0][1:]] = fields[0][0]
            elif fields[0][0] == "b" and len(fields) == 2:
                values[fields[1]] = fields[0][1:]

    return names, values


def main():
    if len(sys.argv) != 2:
        print("usage: trace_differences.py TRACE_VCD")
        return 2

    names, values = last_values(sys.argv[1])
    if not names:
        print("no comparison wires in the trace")
        return 1

    unread = sorted(name for key, name in names.items() if key not in values)
    if unread:
        print("no value for " + " ".join(unread))
        return 1

    # A comparison is 1 while both copies agree
    differing = sorted(name for key, name in names.items() if values[key] != "1")
    if not differing:
        print("no comparison differs at the last step")
        return 1

    print(" ".join(differing))
    return 0


if __name__ == "__main__":
    sys.exit(main())

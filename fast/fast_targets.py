#!/usr/bin/env python3
# ============================================================================
# fast_targets.py
# Own targets of release 2.0 from its check logs
# ============================================================================
"""Judges release 2.0's own targets from the logs of its own checks.

Every figure must be found in its log; a missing log, line or figure
fails the check.
"""

import argparse
import re
import sys

FULL_LOAD_MW = 47.3
IDLE_PCT = 15.0
QUARTER_PCT = 40.0
SLVT_PCT = 32.0
GATED_PCT = 85.0
GATE_DELAY_PS = (20.0, 60.0)
SLEW_LIMIT_PS = 320


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"fast_targets: FAIL cannot read {path}: {error}")


def find(pattern, text, source):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        sys.exit(f"fast_targets: FAIL no line '{pattern}' in {source}")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power", help="log of make power (power_loads.sh)")
    parser.add_argument("shares", help="log of shares.tcl")
    parser.add_argument("slack", help="report of power_slack.tcl on the final database")
    parser.add_argument("spares", help="log of check_spares.tcl")
    arguments = parser.parse_args()

    power = read(arguments.power)
    shares = read(arguments.shares)
    slack = read(arguments.slack)
    spares = read(arguments.spares)
    rows = []

    full = float(find(r"^power_loads: workload\s+standard cells\s+([0-9.]+) mW", power, arguments.power).group(1))
    rows.append(("Full load, standard cells", f"{full:.3f} mW", f"at most {FULL_LOAD_MW} mW", full <= FULL_LOAD_MW))
    idle = float(find(r"^power_loads: idle / full load ([0-9.]+)%", power, arguments.power).group(1))
    rows.append(("Idle / full load", f"{idle:.2f}%", f"at most {IDLE_PCT:.0f}%", idle <= IDLE_PCT))
    quarter = float(find(r"^power_loads: quarter / full load ([0-9.]+)%", power, arguments.power).group(1))
    rows.append(("Quarter / full load", f"{quarter:.2f}%", f"at most {QUARTER_PCT:.0f}%", quarter <= QUARTER_PCT))

    slvt = float(find(r"^shares: cells \d+, SLVT \d+ \(([0-9.]+)%", shares, arguments.shares).group(1))
    rows.append(("SLVT share of cells", f"{slvt:.1f}%", f"at most {SLVT_PCT:.0f}%", slvt <= SLVT_PCT))
    gated = float(find(r"^shares: flops \d+, behind clock gates \d+ \(([0-9.]+)%", shares, arguments.shares).group(1))
    rows.append(("Flops behind clock gates", f"{gated:.1f}%", f"at least {GATED_PCT:.0f}%", gated >= GATED_PCT))

    match = find(r"^slow\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)", slack, arguments.slack)
    setup_slow, tns_slow = float(match.group(1)), float(match.group(2))
    rows.append(("Setup at SS", f"{setup_slow:+.1f} ps, TNS {tns_slow:.1f}", "WNS >= 0", setup_slow >= 0))
    match = find(r"^fast\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)", slack, arguments.slack)
    hold_fast = float(match.group(3))
    rows.append(("Hold at FF", f"{hold_fast:+.2f} ps", ">= 0", hold_fast >= 0))

    match = find(r"^Slew: worst ([0-9.]+) ps .*, (\d+) above (\d+) ps", slack, arguments.slack)
    worst_slew, over, limit = float(match.group(1)), int(match.group(2)), int(match.group(3))
    if limit != SLEW_LIMIT_PS:
        sys.exit(f"fast_targets: FAIL slew report counts above {limit} ps, not {SLEW_LIMIT_PS}")
    rows.append(("Slew", f"{worst_slew:.1f} ps, {over} over", f"at most {SLEW_LIMIT_PS} ps", over == 0))

    match = find(r"^Gate delays at SS: ([0-9.]+) to ([0-9.]+) ps over (\d+) gates, (\d+) outside ([0-9.]+) to ([0-9.]+) ps",
                 slack, arguments.slack)
    low, high, outside = float(match.group(1)), float(match.group(2)), int(match.group(4))
    if (float(match.group(5)), float(match.group(6))) != GATE_DELAY_PS:
        sys.exit("fast_targets: FAIL the slack report judges gate delays on another range")
    rows.append(("Gate clone delays at SS", f"{low:.1f} to {high:.1f} ps", "20 to 60 ps", outside == 0))

    spare = find(r"^spare_cells: (PASS|FAIL.*)$", spares, arguments.spares).group(1)
    rows.append(("Spare cells", spare, "as planned", spare == "PASS"))

    failed = 0
    for figure, measured, target, passed in rows:
        print(f"fast_targets: {figure:28s} {measured:28s} {target:18s} {'pass' if passed else 'FAIL'}")
        failed += not passed
    print("fast_targets: PASS" if failed == 0 else f"fast_targets: FAIL ({failed} missed)")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

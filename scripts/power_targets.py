#!/usr/bin/env python3
# ============================================================================
# power_targets.py
# Release 1.3's power and margin targets against release 1.2
# ============================================================================

# Reads the own checks' logs and the stage reports of both releases:
#   power.log                      standard-cell power of the three loads
#   breakdown_slow_leakage.log     standard-cell leakage at SS
#   slack report (power_slack.tcl) slew near the limit, gate delays
# and fails unless every target holds. Usage:
#   power_targets.py BEFORE_POWER_LOG BEFORE_BREAKDOWN_FOLDER BEFORE_SLACK \
#                    AFTER_POWER_LOG AFTER_BREAKDOWN_FOLDER AFTER_SLACK

import re
import sys

FULL_CUT = 0.03
LEAKAGE_SHARE = 0.5
IDLE_RATIO_PCT = 15.0
QUARTER_RATIO_PCT = 40.0


def fail(message):
    print(f"power_targets: {message}")
    print("power_targets: FAIL")
    sys.exit(1)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot run: {error}")


def loads(path):
    text = read(path)
    figures = {}
    for load in ("workload", "quarter", "idle"):
        match = re.search(rf"^power_loads: {load}\s+standard cells\s+([0-9.]+) mW", text, re.M)
        if not match:
            fail(f"no {load} line in {path}")
        figures[load] = float(match.group(1))
    if not re.search(r"^power_loads: PASS$", text, re.M):
        fail(f"the power check of {path} did not pass")
    return figures


def leakage(folder):
    path = f"{folder}/breakdown_slow_leakage.log"
    text = read(path)
    match = re.search(r"^power_breakdown: total internal_mw \S+ switching_mw \S+ leakage_mw ([0-9.]+)", text, re.M)
    if not match or not re.search(r"^power_breakdown: PASS$", text, re.M):
        fail(f"no passing total in {path}")
    return float(match.group(1))


def slack_report(path):
    text = read(path)
    slew = re.search(r"^Slew: worst ([0-9.]+) ps at \S+, (\d+) pins at or above 310 ps, (\d+) above 320 ps", text, re.M)
    gates = re.search(r"^Gate delays at SS: ([0-9.]+) to ([0-9.]+) ps over (\d+) gates, (\d+) outside 20 to 60 ps",
                      text, re.M)
    if not slew or not gates:
        fail(f"no slew or gate line in {path}")
    return {"worst_slew": float(slew.group(1)), "near": int(slew.group(2)), "over": int(slew.group(3)),
            "gate_low": float(gates.group(1)), "gate_high": float(gates.group(2)),
            "gates_outside": int(gates.group(4))}


def main():
    if len(sys.argv) != 7:
        print(__doc__ or "usage: power_targets.py BEFORE_POWER_LOG BEFORE_BREAKDOWN BEFORE_SLACK "
              "AFTER_POWER_LOG AFTER_BREAKDOWN AFTER_SLACK")
        sys.exit(2)
    before = loads(sys.argv[1])
    after = loads(sys.argv[4])
    before_leakage = leakage(sys.argv[2])
    after_leakage = leakage(sys.argv[5])
    before_slack = slack_report(sys.argv[3])
    after_slack = slack_report(sys.argv[6])

    rows = []

    def target(name, value, bound, holds):
        rows.append((name, value, bound, holds))

    target("full load, mW", f"{after['workload']:.3f} (was {before['workload']:.3f})",
           f"at most {(1 - FULL_CUT) * before['workload']:.3f}",
           after["workload"] <= (1 - FULL_CUT) * before["workload"])
    target("leakage at SS, mW", f"{after_leakage:.4f} (was {before_leakage:.4f})",
           f"at most {LEAKAGE_SHARE * before_leakage:.4f}", after_leakage <= LEAKAGE_SHARE * before_leakage)
    target("idle, mW", f"{after['idle']:.3f} (was {before['idle']:.3f})",
           f"at most {before['idle']:.3f}", after["idle"] <= before["idle"])
    idle_ratio = 100.0 * after["idle"] / after["workload"]
    target("idle ratio, %", f"{idle_ratio:.2f}", f"at most {IDLE_RATIO_PCT}", idle_ratio <= IDLE_RATIO_PCT)
    quarter_ratio = 100.0 * after["quarter"] / after["workload"]
    target("quarter ratio, %", f"{quarter_ratio:.2f}", f"at most {QUARTER_RATIO_PCT}",
           quarter_ratio <= QUARTER_RATIO_PCT)
    target("pins over 320 ps", f"{after_slack['over']}", "none", after_slack["over"] == 0)
    target("pins at or above 310 ps", f"{after_slack['near']} (was {before_slack['near']})",
           f"at most {before_slack['near']}", after_slack["near"] <= before_slack["near"])
    target("gate delays at SS, ps", f"{after_slack['gate_low']:.1f} to {after_slack['gate_high']:.1f}",
           "20 to 60", after_slack["gates_outside"] == 0)

    failed = 0
    for name, value, bound, holds in rows:
        print(f"power_targets: {name:26s} {value:28s} {bound:18s} {'pass' if holds else 'FAIL'}")
        failed += not holds
    if failed:
        print(f"power_targets: {failed} targets missed")
        print("power_targets: FAIL")
        sys.exit(1)
    print("power_targets: PASS")


if __name__ == "__main__":
    main()

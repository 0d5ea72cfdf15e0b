#!/usr/bin/env python3
# ============================================================================
# readback_power.py
# Read-back of the hand-off power reports
# ============================================================================

# Each load's report must name the views' database and slow SPEF, have
# every activity annotated, add up by group and over the six SRAMs, and
# give the standard-cell power that the ratios file states. The ratios
# file's two ratios must follow from the three reports. One result line
# for each file goes to the read-back folder; any failure stops with an
# error and writes nothing.
# Usage: readback_power.py FOLDER DATABASE SPEF RESULT_FOLDER

import os
import re
import sys

LOADS = ("workload", "quarter", "idle")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
SRAMS = 6


def fail(message):
    sys.exit(f"readback_power: {message}")


def same_file(first, second):
    return os.path.realpath(first) == os.path.realpath(second)


def read_report(path, database, spef):
    if not os.path.isfile(path):
        fail(f"no report {path}")
    text = open(path).read()
    named = re.search(r"^Database\s+(\S+)", text, re.M)
    if not named or not same_file(named.group(1), database):
        fail(f"{os.path.basename(path)} does not name the database {database}")
    parasitics = re.search(r"^Parasitics\s+extracted,\s+(\S+)", text, re.M)
    if not parasitics or not same_file(parasitics.group(1), spef):
        fail(f"{os.path.basename(path)} does not name the slow SPEF view")
    annotated = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not unannotated:
        fail(f"{os.path.basename(path)} has no activity annotation section")
    if int(unannotated.group(1)) != 0 or int(annotated.group(1)) == 0:
        fail(f"{os.path.basename(path)}: {unannotated.group(1)} pins unannotated, {annotated.group(1)} annotated")
    number = r"([0-9.]+e[-+][0-9]+)"
    groups = {}
    for name in GROUPS + ("Total",):
        match = re.search(rf"^{name}\s+{number}\s+{number}\s+{number}\s+{number}", text, re.M)
        if not match:
            fail(f"{os.path.basename(path)} has no {name} line")
        groups[name] = [float(value) for value in match.groups()]
    for column in range(4):
        total = sum(groups[name][column] for name in GROUPS)
        if abs(total - groups["Total"][column]) > 1e-6 * max(1.0, groups["Total"][column] * 1e3):
            fail(f"{os.path.basename(path)}: groups add up to {total:.6e}, total {groups['Total'][column]:.6e}")
    section = text.split("Power of the SRAM macros", 1)
    if len(section) != 2:
        fail(f"{os.path.basename(path)} has no SRAM section")
    srams = [float(line[3]) for line in
             re.findall(rf"^\s*{number}\s+{number}\s+{number}\s+{number}\s+\S+\s*$", section[1], re.M)]
    if len(srams) != SRAMS:
        fail(f"{os.path.basename(path)} lists {len(srams)} SRAMs, not {SRAMS}")
    if abs(sum(srams) - groups["Macro"][3]) > 1e-6:
        fail(f"{os.path.basename(path)}: SRAMs add up to {sum(srams):.6e} W, Macro {groups['Macro'][3]:.6e} W")
    cells = (groups["Total"][3] - groups["Macro"][3]) * 1e3
    return cells, groups["Macro"][3] * 1e3, int(annotated.group(1))


def main():
    if len(sys.argv) != 5:
        fail("usage: readback_power.py FOLDER DATABASE SPEF RESULT_FOLDER")
    folder, database, spef, results = sys.argv[1:]
    figures = {}
    for load in LOADS:
        figures[load] = read_report(os.path.join(folder, f"hge_top_power_{load}.rpt"), database, spef)

    path = os.path.join(folder, "hge_top_power_ratios.txt")
    if not os.path.isfile(path):
        fail(f"no ratios file {path}")
    text = open(path).read()
    named = re.search(r"^Database\s+(\S+),", text, re.M)
    if not named or not same_file(named.group(1), database):
        fail("the ratios file does not name the database")
    for load in LOADS:
        match = re.search(rf"^{load}\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*$", text, re.M)
        if not match:
            fail(f"the ratios file has no {load} line")
        if abs(float(match.group(1)) - figures[load][0]) > 0.0015:
            fail(f"the ratios file gives {match.group(1)} mW of standard cells at {load}, "
                 f"its report {figures[load][0]:.4f}")
    ratios = {"quarter": 100.0 * figures["quarter"][0] / figures["workload"][0],
              "idle": 100.0 * figures["idle"][0] / figures["workload"][0]}
    for load, ratio in ratios.items():
        match = re.search(rf"^{load} / full load\s+([0-9.]+)%\s+([0-9.]+)%\s+(pass|fail)\s*$", text, re.M)
        if not match:
            fail(f"the ratios file has no {load} ratio line")
        if abs(float(match.group(1)) - ratio) > 0.006:
            fail(f"the ratios file gives {match.group(1)}% at {load}, the reports {ratio:.3f}%")
        if (match.group(3) == "pass") != (ratio <= float(match.group(2))):
            fail(f"the ratios file's {load} result does not follow from its figures")

    os.makedirs(results, exist_ok=True)
    for load in LOADS:
        cells, srams, annotated = figures[load]
        with open(os.path.join(results, f"hge_top_power_{load}.rpt.txt"), "w") as file:
            file.write(f"Python, database and slow SPEF as the views', {annotated} pins annotated, "
                       f"groups and six SRAMs add up, standard cells {cells:.3f} mW as the ratios file\n")
    with open(os.path.join(results, "hge_top_power_ratios.txt.txt"), "w") as file:
        file.write(f"Python, ratios {ratios['quarter']:.2f}% and {ratios['idle']:.2f}% "
                   f"follow from the three reports\n")
    print(f"readback_power: quarter {ratios['quarter']:.2f}%, idle {ratios['idle']:.2f}%, PASS")


if __name__ == "__main__":
    main()

# ============================================================================
# cone_check.py
# Release 2.2: the added cells proved against the RTL
# ============================================================================

"""Proves the cells that issued/functional_eco.tcl adds against release
2.2's RTL expressions, with Yosys's SAT solver.

The wired netlist's cells named issued_* form the cone. Its inputs are
release 2.1's nets that the cone reads, each named after the register or
port that drives it where it has one. The new flop is cut: its D is an
output and its QN an input. The proof asks, for every input value, that

  D               = arvalid & (arid == rid) | skid_valid & (skid_id == rid)
                    | accept & (accept_id == rid)
  beat_valid_n    = !(beat_valid & !beat_waiting)
  not_outstanding = !(mux_low | mux_high) | beat_waiting

with beat_waiting = !QN and accept = !accept_n, under the RTL's rule that
a lane is given AR only while the skid is empty (accept implies
!skid_valid). Run:

  python3 issued/cone_check.py NETLIST FOLDER [--break CELL]

NETLIST is the stage's 7_1_wired.v. FOLDER receives cone.v, check.ys and
yosys.log. --break CELL inverts that cell's output in the cone, so that
the proof must fail. Exit 0 only on a proof.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

BITS = range(5)

# Cell functions by master family
FUNCTIONS = {
    "INV": ("Y", "~A"),
    "BUF": ("Y", "A"),
    "XOR2": ("Y", "A ^ B"),
    "XNOR2": ("Y", "~(A ^ B)"),
    "NAND2": ("Y", "~(A & B)"),
    "NAND3": ("Y", "~(A & B & C)"),
    "AOI22": ("Y", "~(A1 & A2 | B1 & B2)"),
    "OAI22": ("Y", "~((A1 | A2) & (B1 | B2))"),
    "OAI21": ("Y", "~((A1 | A2) & B)"),
}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def family(master):
    """Master family: INVx1_ASAP7_75t_SL is INV."""
    match = re.match(r"([A-Z]+[0-9]*?)(x\d|xp)", master)
    if not match:
        sys.exit(f"cone_check: FAIL no family for {master}")
    return match.group(1)


def read_netlist(path):
    """Cells of the netlist as name: (master, {pin: net})."""
    cells = {}
    for master, name, body in INSTANCE.findall(Path(path).read_text()):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name.strip().lstrip("\\")] = (master, pins)
    return cells


def register_of(cells, net, pin="QN"):
    """Name of the cell whose pin drives a net."""
    for name, (master, pins) in cells.items():
        if pins.get(pin) == net:
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("folder")
    parser.add_argument("--break", dest="broken", default="")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)

    cells = read_netlist(arguments.netlist)
    cone = {name: cell for name, cell in cells.items() if name.startswith("issued_")}
    flop = cone.pop("issued_beat_waiting", None)
    if flop is None or not flop[0].startswith("SDFH"):
        sys.exit("cone_check: FAIL no new flop issued_beat_waiting")
    if arguments.broken and arguments.broken not in cone:
        sys.exit(f"cone_check: FAIL no cell {arguments.broken} to break")

    # Cone inputs, each with the role that its driver or reader gives it
    roles = {}

    def role(net, label, driver=None, pin="QN"):
        if driver is not None:
            found = register_of(cells, net, pin)
            if found != driver:
                sys.exit(f"cone_check: FAIL {label} net {net} is driven by {found}, not {driver}")
        roles[net] = label

    def input_of(cell, pin):
        return cone[cell][1][pin]

    for bit in BITS:
        net = input_of(f"issued_rid_tap_{bit}", "A")
        if net != f"axi_rid[{bit}]" and net != f"\\axi_rid[{bit}]":
            sys.exit(f"cone_check: FAIL rid tap {bit} reads {net}")
        role(net, f"rid_{bit}")
        role(input_of(f"issued_ar_tap_{bit}", "A"), f"arid_n_{bit}", f"u_axi_read.axi_arid[{bit}]$_DFFE_PP_")
        role(input_of(f"issued_skid_tap_{bit}", "A"), f"skid_id_n_{bit}", f"u_axi_read.skid_id[{bit}]$_DFFE_PP_")
        role(input_of(f"issued_second_{bit}", "B2"), f"accept_id_{bit}")
    role(input_of("issued_ar_valid_tap", "A"), "arvalid_n", "u_axi_read.axi_arvalid$_SDFF_PP0_")
    role(input_of("issued_skid_valid_n_tap", "A"), "skid_valid_n", "u_axi_read.skid_valid$_SDFF_PP0_")
    role(input_of("issued_accept_n_tap", "A"), "accept_n")
    role(input_of("issued_beat_valid_n", "A"), "beat_valid")
    role(input_of("issued_not_outstanding", "A1"), "mux_low")
    role(input_of("issued_not_outstanding", "A2"), "mux_high")
    role(flop[1]["QN"], "waiting_n", "issued_beat_waiting")

    # Every net that a cone cell reads is driven inside the cone or has a role
    driven = {}
    for name, (master, pins) in cone.items():
        output, _ = FUNCTIONS[family(master)]
        driven[pins[output]] = name
    for name, (master, pins) in cone.items():
        output, _ = FUNCTIONS[family(master)]
        for pin, net in pins.items():
            if pin != output and net not in driven and net not in roles:
                sys.exit(f"cone_check: FAIL {name}/{pin} reads {net}, which has no role")

    def wire(net):
        if net in roles:
            return roles[net]
        return "n_" + re.sub(r"\W", "_", net)

    lines = ["// Generated by issued/cone_check.py from " + str(arguments.netlist)]
    inputs = sorted(set(roles.values()))
    lines.append("module cone(" + ", ".join(inputs) + ", d, beat_valid_n, not_outstanding);")
    lines += [f"  input {name};" for name in inputs]
    lines += ["  output d, beat_valid_n, not_outstanding;"]
    for name, (master, pins) in sorted(cone.items()):
        output, expression = FUNCTIONS[family(master)]
        for pin in sorted(pins, key=len, reverse=True):
            if pin != output:
                expression = re.sub(rf"\b{pin}\b", wire(pins[pin]), expression)
        if name == arguments.broken:
            expression = f"~({expression})"
        lines.append(f"  wire {wire(pins[output])};")
        lines.append(f"  assign {wire(pins[output])} = {expression};  // {name} {master}")
    lines.append(f"  assign d = {wire(flop[1]['D'])};")
    lines.append(f"  assign beat_valid_n = {wire(cone['issued_beat_valid_n'][1]['Y'])};")
    lines.append(f"  assign not_outstanding = {wire(cone['issued_not_outstanding'][1]['Y'])};")
    lines.append("endmodule")

    # Release 2.2's RTL, in the same terms
    def vector(prefix, inverted):
        bits = ", ".join(f"{prefix}_{bit}" for bit in reversed(BITS))
        return f"~{{{bits}}}" if inverted else f"{{{bits}}}"

    lines += [
        "",
        "module check(" + ", ".join(inputs) + ", ok);",
        *[f"  input {name};" for name in inputs],
        "  output ok;",
        f"  wire [4:0] rid = {vector('rid', False)};",
        f"  wire [4:0] arid = {vector('arid_n', True)};",
        f"  wire [4:0] skid_id = {vector('skid_id_n', True)};",
        f"  wire [4:0] accept_id = {vector('accept_id', False)};",
        "  wire arvalid = ~arvalid_n, skid_valid = ~skid_valid_n, accept = ~accept_n;",
        "  wire beat_waiting = ~waiting_n;",
        "  wire id_waiting = (arvalid & (arid == rid)) | (skid_valid & (skid_id == rid))",
        "                  | (accept & (accept_id == rid));",
        "  wire d, beat_valid_n, not_outstanding;",
        "  cone dut(" + ", ".join(f".{name}({name})" for name in inputs)
        + ", .d(d), .beat_valid_n(beat_valid_n), .not_outstanding(not_outstanding));",
        "  // A lane is given AR only while the skid is empty",
        "  wire allowed = ~(accept & skid_valid);",
        "  assign ok = ~allowed | ((d == id_waiting) & (beat_valid_n == ~(beat_valid & ~beat_waiting))",
        "            & (not_outstanding == (~(mux_low | mux_high) | beat_waiting)));",
        "endmodule",
    ]
    (folder / "cone.v").write_text("\n".join(lines) + "\n")
    (folder / "check.ys").write_text(
        "read_verilog cone.v\nhierarchy -top check\nflatten\nopt_clean\n"
        "sat -prove ok 1 -verify -show-inputs -show-outputs check\n")
    result = subprocess.run(["yosys", "-q", "-l", "yosys.log", "check.ys"], cwd=folder,
                             capture_output=True, text=True)
    log = (folder / "yosys.log").read_text() if (folder / "yosys.log").exists() else ""
    proved = result.returncode == 0 and "no model found: SUCCESS!" in log
    print(f"cone_check: {'PASS' if proved else 'FAIL'} {len(cone)} cells and the new flop "
          f"against the RTL{' (cell ' + arguments.broken + ' broken)' if arguments.broken else ''}")
    return 0 if proved else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# cone_patch.py
# Functional patch from two synthesized netlists
# ============================================================================
# Gate and net names differ between two syntheses, so every net of both
# netlists is known by a structural signature: its cell type and the
# signatures of its inputs, down to registers, ports and constants, with
# buffers transparent. A changed register input's new cone is copied gate by
# gate until a net is met whose signature the released netlist has and whose
# gate or register still stands in the routed database with the same
# function. That net is then used as it is.
# Usage: cone_patch.py RELEASED.v PATCHED.v ROUTED.v LEF... --registers REGEX
#        --tcl EDITS.tcl --report REPORT.txt

import argparse
import re
import sys
from collections import Counter

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC", "fakeram")


# ---------------------------------------------------------------------------
# Netlist reading
# ---------------------------------------------------------------------------

def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    """A flat structural netlist as written by Yosys or OpenROAD."""

    def __init__(self, path, directions):
        text = open(path).read()
        module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
        if not module:
            sys.exit(f"cone_patch: no module in {path}")
        body = module.group(1).split(";", 1)[1]
        body = re.sub(r"\(\*.*?\*\)", " ", body, flags=re.S)
        body = re.sub(r"//[^\n]*", " ", body)
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        self.driver = {}
        self.loads = {}
        unread = []
        for statement in self.statements(body):
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire"):
                self.declare(keyword, statement)
            elif keyword == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                if not match:
                    unread.append(statement)
                    continue
                self.alias[self.net(match.group(1))] = self.net(match.group(2))
            else:
                match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
                if not match or match.group(1) not in directions:
                    unread.append(statement)
                    continue
                cell_type = match.group(1)
                name = plain(match.group(2))
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", match.group(3)):
                    if net.strip():
                        pins[pin] = self.net(net)
                self.cells[name] = (cell_type, pins)
        if unread:
            sys.exit(f"cone_patch: {len(unread)} statements not read in {path}, first: {unread[0][:120]}")
        for name, (cell_type, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                direction = directions[cell_type].get(pin)
                if direction is None:
                    sys.exit(f"cone_patch: {cell_type} has no pin {pin} ({name})")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

        # Clock gates have generated names, so each is known by the first
        # register that it clocks
        self.identity = {}
        for name, (cell_type, pins) in self.cells.items():
            if not cell_type.startswith("ICG"):
                self.identity[name] = name
                continue
            clocked = sorted(load for load, _ in self.loads.get(self.resolve(pins["GCLK"]), [])
                             if not self.cells[load][0].startswith("ICG"))
            if not clocked:
                sys.exit(f"cone_patch: clock gate {name} clocks no register")
            self.identity[name] = "gate of " + clocked[0]

    @staticmethod
    def statements(body):
        statement = []
        for token in re.split(r"(;)", body):
            if token == ";":
                text = "".join(statement).strip()
                if text:
                    yield " ".join(text.split())
                statement = []
            else:
                statement.append(token)

    @staticmethod
    def net(text):
        text = text.strip()
        match = re.fullmatch(r"\d+'([bh])([0-9a-fA-F])", text)
        if match:
            return "1'b" + str(int(match.group(2), 16) & 1)
        return plain(text)

    def declare(self, keyword, statement):
        match = re.match(r"\w+\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        names = [plain(name) for name in match.group(4).split(",") if name.strip()]
        if keyword not in ("input", "output"):
            return
        target = self.inputs if keyword == "input" else self.outputs
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    target.add(f"{name}[{bit}]")
            else:
                target.add(name)

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 100:
                sys.exit(f"cone_patch: assign loop at {net}")
        return net


def function(cell_type):
    return re.sub(r"x\d+(p\d+)?(_ASAP7_75t_\w+)?$", "", cell_type)


def is_sequential(cell_type):
    return cell_type.startswith(SEQUENTIAL)


def is_buffer(cell_type):
    return function(cell_type) in ("BUF", "HB1", "HB2", "HB3", "HB4")


# ---------------------------------------------------------------------------
# Signatures
# ---------------------------------------------------------------------------

class Signatures:
    """Interned structural signature of every net of a netlist."""

    def __init__(self, netlist, table):
        self.netlist = netlist
        self.table = table
        self.memo = {}

    def of(self, net):
        netlist = self.netlist
        net = netlist.resolve(net)
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            key, pending = self.key(top)
            if pending:
                stack.extend(pending)
                continue
            self.memo[top] = self.table.setdefault(key, len(self.table))
            stack.pop()
        return self.memo[net]

    def key(self, net):
        netlist = self.netlist
        if net.startswith("1'b"):
            return ("constant", net), []
        if net in netlist.inputs:
            return ("port", net), []
        if net not in netlist.driver:
            return ("undriven", net), []
        name, pin = netlist.driver[net]
        cell_type, pins = netlist.cells[name]
        if is_sequential(cell_type):
            return ("register", netlist.identity[name], pin), []
        inputs = sorted((p, netlist.resolve(n)) for p, n in pins.items() if p != pin)
        pending = [n for _, n in inputs if n not in self.memo]
        if pending:
            return None, pending
        if is_buffer(cell_type):
            return ("same", self.memo[inputs[0][1]]), []
        return (cell_type, pin, tuple((p, self.memo[n]) for p, n in inputs)), []


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--registers", required=True,
                        help="the registers whose next state the patch changes")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    released = Netlist(arguments.released, directions)
    patched = Netlist(arguments.patched, directions)
    routed = Netlist(arguments.routed, directions)
    table = {}
    old = Signatures(released, table)
    new = Signatures(patched, table)

    # Changed register inputs
    changed = []
    for name, (cell_type, pins) in sorted(patched.cells.items()):
        if not is_sequential(cell_type) or not re.search(arguments.registers, name):
            continue
        if name not in released.cells:
            sys.exit(f"cone_patch: register {name} is new; only changed cones are carried")
        old_pins = released.cells[name][1]
        for pin, net in sorted(pins.items()):
            if directions[cell_type][pin] == "OUTPUT":
                continue
            if pin not in old_pins or old.of(old_pins[pin]) != new.of(net):
                changed.append((name, pin, patched.resolve(net)))
    if not changed:
        sys.exit(f"cone_patch: no input of a register matching '{arguments.registers}' changed")

    # Released nets by signature, where the routed database still has them
    routed_net = {}
    for net in list(released.driver) + sorted(released.inputs):
        net = released.resolve(net)
        signature = old.of(net)
        if signature in routed_net:
            continue
        if net in released.inputs:
            routed_net[signature] = ("port", net)
            continue
        name, pin = released.driver[net]
        cell_type = released.cells[name][0]
        if is_buffer(cell_type):
            continue
        if name not in routed.cells:
            continue
        routed_type, routed_pins = routed.cells[name]
        if function(routed_type) != function(cell_type) or pin not in routed_pins:
            continue
        routed_net[signature] = ("pin", name, pin)

    # New cells, from each changed pin back to known nets
    new_cells = {}
    new_nets = {}
    mapping = {}
    order = []

    def realize(net):
        net = patched.resolve(net)
        stack = [net]
        while stack:
            top = stack[-1]
            if top in mapping:
                stack.pop()
                continue
            signature = new.of(top)
            if signature in routed_net:
                mapping[top] = routed_net[signature]
                stack.pop()
                continue
            if top.startswith("1'b"):
                mapping[top] = ("constant", top)
                stack.pop()
                continue
            if top not in patched.driver:
                sys.exit(f"cone_patch: net {top} of the patched cone has no driver and no match")
            name, pin = patched.driver[top]
            cell_type, pins = patched.cells[name]
            if is_sequential(cell_type):
                if name not in routed.cells or pin not in routed.cells[name][1]:
                    sys.exit(f"cone_patch: register {name} output {pin} is not in the routed netlist")
                mapping[top] = ("pin", name, pin)
                stack.pop()
                continue
            inputs = [patched.resolve(n) for p, n in sorted(pins.items()) if p != pin]
            pending = [n for n in inputs if n not in mapping]
            if pending:
                stack.extend(pending)
                continue
            if is_buffer(cell_type):
                mapping[top] = mapping[inputs[0]]
                stack.pop()
                continue
            cell = f"eco_cell_{len(new_cells)}"
            output = f"eco_net_{len(new_nets)}"
            new_nets[output] = top
            new_cells[cell] = (cell_type, {p: patched.resolve(n) for p, n in pins.items() if p != pin}, pin, output)
            order.append(cell)
            mapping[top] = ("net", output)
            stack.pop()
        return mapping[net]

    connections = []
    for name, pin, net in changed:
        if name not in routed.cells or pin not in routed.cells[name][1]:
            sys.exit(f"cone_patch: {name}/{pin} not in the routed netlist")
        connections.append((name, pin, realize(net)))

    # Tcl edits
    def target(value):
        kind, name = value[0], value[1]
        if kind == "constant":
            return f"constant {name[-1]}"
        if kind == "pin":
            return f"pin {{{name}}} {value[2]}"
        return f"{kind} {{{name}}}"

    with open(arguments.tcl, "w") as tcl:
        tcl.write("# Generated by eco/cone_patch.py; do not edit\n")
        tcl.write(f"# released {arguments.released}\n# patched  {arguments.patched}\n")
        for cell in order:
            cell_type, inputs, pin, output = new_cells[cell]
            tcl.write(f"eco_cell {cell} {cell_type} {pin} {output}\n")
        for cell in order:
            cell_type, inputs, pin, output = new_cells[cell]
            for input_pin, net in sorted(inputs.items()):
                tcl.write(f"eco_connect {{{cell}}} {input_pin} {target(mapping[net])}\n")
        for name, pin, value in connections:
            tcl.write(f"eco_reconnect {{{name}}} {pin} {target(value)}\n")

    types = Counter(new_cells[c][0] for c in order)
    reused = sum(1 for value in mapping.values() if value[0] != "net")
    with open(arguments.report, "w") as report:
        report.write(f"changed pins      {len(changed)}\n")
        report.write(f"registers         {len(set(c[0] for c in changed))}\n")
        report.write(f"new cells         {len(order)}\n")
        report.write(f"nets reused       {reused}\n")
        for cell_type, count in types.most_common():
            report.write(f"  {cell_type:28s} {count}\n")
        for name, pin, value in connections:
            report.write(f"pin {name}/{pin} <- {' '.join(value)}\n")
    print(open(arguments.report).read().split("pin ")[0], end="")


if __name__ == "__main__":
    main()

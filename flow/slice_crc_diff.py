#!/usr/bin/env python3
"""Slice signature patch: the registers that the patched netlist adds or changes, with their cones"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhd][0-9a-fA-F_xz]+|\d+)|(\S)")
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)
COMMENT = re.compile(r"/\*.*?\*/", re.S)
LINE_COMMENT = re.compile(r"^\s*//[^\n]*", re.M)
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def fail(message):
    print(f"slice_crc_diff: ERROR {message}", file=sys.stderr)
    sys.exit(1)


def read_lef_pins(paths):
    """Output pins of every master in the LEF files"""
    outputs = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs[master] = set()
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                    outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
    return outputs


def read_liberty_functions(paths):
    """Each combinational cell's output functions as Python expressions"""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(f"({expression}) & mask", f"{cell}/{pin}", "eval")
    return functions


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.cells = {}
        with open(path) as file:
            text = LINE_COMMENT.sub(" ", COMMENT.sub(" ", ATTRIBUTE.sub(" ", file.read())))
        tokens = ["\\" + match.group(1) if match.group(1) else next(group for group in match.groups() if group is not None)
                  for match in TOKEN.finditer(text)]
        self.parse(tokens)

    def parse(self, tokens):
        position = 0
        count = len(tokens)

        def statement_end(start):
            end = start
            while tokens[end] != ";":
                end += 1
            return end

        while position < count:
            word = tokens[position]
            if word in ("module", "wire"):
                position = statement_end(position) + 1
            elif word == "endmodule":
                position += 1
            elif word in ("input", "output", "inout"):
                end = statement_end(position)
                words = tokens[position + 1:end]
                bits = [None]
                if words[0] == "[":
                    high, low = int(words[1]), int(words[3])
                    bits = range(min(high, low), max(high, low) + 1)
                    words = words[5:]
                for name in words:
                    if name == ",":
                        continue
                    for bit in bits:
                        self.ports[name if bit is None else f"{name}[{bit}]"] = word
                position = end + 1
            elif word == "assign":
                fail(f"{self.path}: assign statements are not supported")
            else:
                master, name = word, tokens[position + 1]
                if tokens[position + 2] != "(":
                    fail(f"{self.path}: cannot read the instance at {master} {name}")
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        fail(f"{self.path}: cannot read a pin of {name}")
                    pin = tokens[position + 1]
                    position += 3
                    nets = []
                    while tokens[position] != ")":
                        if tokens[position] in ("{", "}", ","):
                            position += 1
                            continue
                        net = tokens[position]
                        position += 1
                        if tokens[position] == "[" and not net.startswith(("1'", "0'")):
                            net = f"{net}[{tokens[position + 1]}]"
                            position += 3
                        nets.append(net)
                    position += 1
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                if tokens[position + 1] != ";":
                    fail(f"{self.path}: no ; after {name}")
                position += 2
                self.cells[name] = (master, pins)

    def link(self, outputs):
        self.driver = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for name, (master, pins) in self.cells.items():
            if master not in outputs:
                fail(f"{self.path}: no LEF for {master} ({name})")
            for pin, net in pins.items():
                if re.sub(r"\[\d+\]$", "", pin) in outputs[master]:
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)


def kind(master):
    if re.match(r"(DFF|SDF)", master):
        return "register"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("TIE"):
        return "tie"
    if master.startswith("fakeregfile") or master.startswith("fakeram"):
        return "macro"
    return "logic"


def function(master):
    """A cell's function: its master without drive strength and Vt, which
    synthesis picks afresh on every run"""
    return re.sub(r"x(\d+|\d*p\d+)_ASAP7_75t_\w+$", "", master)


def rtl_name(cell):
    return SUFFIX.sub("", cell.lstrip("\\"))


def db_name(name):
    """An escaped Verilog name as OpenDB holds it, brackets escaped"""
    if name.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", name[1:])
    return name


# Cone signatures, shared between both netlists so that equal numbers mean
# equal structure. Buffers are read through.
signatures = {}


def intern(value):
    return signatures.setdefault(value, len(signatures))


def leaf_key(netlist, net):
    """A cone input by what it is, or None for a logic cell's output"""
    if net in ("1'b0", "1'b1"):
        return ("constant", net)
    source = netlist.driver.get(net)
    if source is None:
        return ("undriven", net)
    if source[0] == "port":
        return ("port", source[1])
    name, pin = source[1], source[2]
    master = netlist.cells[name][0]
    cell_kind = kind(master)
    if cell_kind == "register":
        return ("register", rtl_name(name), pin)
    if cell_kind == "gate":
        return ("gate", name)
    if cell_kind == "macro":
        return ("macro", name, pin)
    if cell_kind == "tie":
        return ("tie", pin)
    return None


def leaf(netlist, net):
    key = leaf_key(netlist, net)
    return None if key is None else intern(key)


# Random simulation, for cones that synthesis built differently: every
# cone input gets the same random word in both netlists, so equal
# functions give equal words. A difference proves a change, and equal
# words over this many patterns are taken as the same function.
PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1


def leaf_value(key):
    if key in (("constant", "1'b1"), ("tie", "H")):
        return MASK
    if key[0] in ("constant", "tie", "undriven"):
        return 0
    return random.Random(repr(key)).getrandbits(PATTERNS)


def simulate(netlist, net, memo, functions):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        key = leaf_key(netlist, current)
        if key is not None:
            memo[current] = leaf_value(key)
            stack.pop()
            continue
        name, output = netlist.driver[current][1], netlist.driver[current][2]
        master, pins = netlist.cells[name]
        inputs = [(pin, pin_net) for pin, pin_net in pins.items() if pin_net != current]
        missing = [pin_net for pin, pin_net in inputs if pin_net not in memo]
        if missing:
            stack.extend(missing)
            continue
        if output not in functions.get(master, {}):
            fail(f"{netlist.path}: no Liberty function for {master}/{output}")
        values = {pin: memo[pin_net] for pin, pin_net in inputs}
        values["mask"] = MASK
        memo[current] = eval(functions[master][output], {}, values)
        stack.pop()
    return memo[net]


def cone_signature(netlist, net, memo):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        value = leaf(netlist, current)
        if value is not None:
            memo[current] = value
            stack.pop()
            continue
        name = netlist.driver[current][1]
        master, pins = netlist.cells[name]
        inputs = sorted((pin, pin_net) for pin, pin_net in pins.items() if pin_net != current)
        missing = [pin_net for pin, pin_net in inputs if pin_net not in memo]
        if missing:
            stack.extend(missing)
            continue
        if re.match(r"(BUF|HB)", master) and len(inputs) == 1:
            memo[current] = memo[inputs[0][1]]
        else:
            memo[current] = intern((function(master), tuple((pin, memo[pin_net]) for pin, pin_net in inputs)))
        stack.pop()
    return memo[net]


def endpoints(netlist):
    """Registers and clock gates by RTL name: cell name, data pin, clock net"""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        cell_kind = kind(master)
        if cell_kind == "register":
            data = "D"
        elif cell_kind == "gate":
            data = "ENA"
        else:
            continue
        key = rtl_name(name)
        if key in found:
            fail(f"{netlist.path}: two registers named {key}")
        found[key] = (name, data, pins.get("CLK"))
    return found


def clock_signature(netlist, net, memo):
    if net is None:
        return intern(("no clock",))
    return cone_signature(netlist, net, memo)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hand", nargs=2, action="append", default=[], metavar=("GROUP", "NETLIST"),
                        help="a group whose registers take their new D from this netlist in place of a copied cone")
    args = parser.parse_args()

    groups = []
    with open(args.registers) as file:
        for line in file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2:
                fail(f"{args.registers}: cannot read '{line.strip()}'")
            groups.append((words[0], re.compile(words[1])))

    outputs = read_lef_pins(args.lef)
    old = Netlist(args.old)
    new = Netlist(args.new)
    old.link(outputs)
    new.link(outputs)
    hand = {}
    for group, path in args.hand:
        if group not in [name for name, pattern in groups]:
            fail(f"--hand names group {group}, which {args.registers} does not have")
        hand[group] = Netlist(path)
        hand[group].link(outputs)
    old_memo = {}
    new_memo = {}
    old_values = {}
    new_values = {}
    functions = read_liberty_functions(args.liberty)
    simulated = []

    def differ(old_net, new_net, name):
        if cone_signature(old, old_net, old_memo) == cone_signature(new, new_net, new_memo):
            return False
        if simulate(old, old_net, old_values, functions) != simulate(new, new_net, new_values, functions):
            return True
        simulated.append(name)
        return False

    # Registers new, gone or changed
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    gone = sorted(set(old_ends) - set(new_ends))
    if gone:
        fail(f"{len(gone)} registers of the release are missing from the patched netlist, the first {gone[0]}")
    added = sorted(set(new_ends) - set(old_ends))
    changed = []
    for key in sorted(set(old_ends) & set(new_ends)):
        old_name, old_pin, old_clock = old_ends[key]
        new_name, new_pin, new_clock = new_ends[key]
        if differ(old.cells[old_name][1][old_pin], new.cells[new_name][1][new_pin], key):
            changed.append(key)
        if clock_signature(old, old_clock, old_memo) != clock_signature(new, new_clock, new_memo):
            fail(f"the clock of {key} changed, which the patch cannot carry")

    # Other endpoints must stay as they were
    for port, direction in new.ports.items():
        if direction != "output":
            continue
        if port not in old.ports:
            fail(f"output {port} is new")
        if differ(port, port, port):
            fail(f"the fan-in of output {port} changed, which the patch cannot carry")
    for name, (master, pins) in new.cells.items():
        if kind(master) != "macro":
            continue
        for pin, net in pins.items():
            if net in new.driver and new.driver[net] == ("cell", name, pin):
                continue
            old_net = old.cells[name][1].get(pin)
            if old_net is None or differ(old_net, net, f"{name}/{pin}"):
                fail(f"the fan-in of macro pin {name}/{pin} changed, which the patch cannot carry")

    # Against the list
    touched = {}
    for key in added + changed:
        group = next((group for group, pattern in groups if pattern.fullmatch(key)), None)
        if group is None:
            state = "new" if key in added else "changed"
            fail(f"register {key} is {state} but matches no line of {args.registers}")
        touched[key] = group
    for group, pattern in groups:
        listed = [key for key in new_ends if pattern.fullmatch(key)]
        if not listed:
            fail(f"{group} pattern {pattern.pattern} matches no register")
        unchanged = [key for key in listed if key not in touched]
        if unchanged:
            fail(f"{group} pattern {pattern.pattern} matches {unchanged[0]}, which did not change")

    # Hand patches: each output is the new D of the register that it names,
    # from the old D, register pins and ports, and must equal the patched
    # netlist's D on the random patterns. The proof is sign-off's equivalence.
    hand_values = {}
    for group, netlist in hand.items():
        keys = sorted(key for key in touched if touched[key] == group)
        outputs_named = sorted(port.lstrip("\\") for port, direction in netlist.ports.items() if direction == "output")
        if outputs_named != keys:
            fail(f"{netlist.path}: outputs {outputs_named} are not the registers of group {group}, {keys}")
        values = {}
        for port, direction in netlist.ports.items():
            if direction != "input":
                continue
            name = port.lstrip("\\")
            if "/" in name:
                register, pin = name.rsplit("/", 1)
                if register not in new_ends:
                    fail(f"{netlist.path}: input {name} names no register of the patched netlist")
                if pin == "D":
                    if register not in old_ends:
                        fail(f"{netlist.path}: input {name} names no register of the release")
                    old_name, old_pin, old_clock = old_ends[register]
                    values[port] = simulate(old, old.cells[old_name][1][old_pin], old_values, functions)
                else:
                    values[port] = leaf_value(("register", register, pin))
            elif new.ports.get(port) == "input":
                values[port] = leaf_value(("port", port))
            else:
                fail(f"{netlist.path}: input {name} is neither a register pin nor an input port")
        hand_values[group] = values
        memo = dict(values)
        for key in keys:
            name, pin, clock = new_ends[key]
            expected = simulate(new, new.cells[name][1][pin], new_values, functions)
            if simulate(netlist, "\\" + key, memo, functions) != expected:
                fail(f"{netlist.path}: the new D of {key} differs from the patched netlist's on random patterns")

    # Cones, each cell once, in the group of the first register that reaches it
    order = sorted(touched, key=lambda key: ([group for group, pattern in groups].index(touched[key]), key))
    cell_group = {}
    inputs = {}
    for key in order:
        if touched[key] in hand:
            continue
        name, pin, clock = new_ends[key]
        pending = [new.cells[name][1][pin]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if leaf(new, net) is not None:
                inputs[net] = leaf(new, net)
                continue
            driver = new.driver[net][1]
            cell_group.setdefault(driver, touched[key])
            for pin_name, pin_net in new.cells[driver][1].items():
                if pin_net != net:
                    pending.append(pin_net)

    # New gates and nets are named after the patched netlist's, with a
    # prefix and without brackets
    names = {}

    def new_name(prefix, name):
        if (prefix, name) not in names:
            plain = re.sub(r"[^A-Za-z0-9_.]", "_", name.lstrip("\\")).strip("_")
            candidate = f"{prefix}_{plain}"
            while candidate in names.values():
                candidate += "_"
            names[(prefix, name)] = candidate
        return names[(prefix, name)]

    def net_name(net):
        return new_name("slice_crc_net", net)

    def cell_name(name):
        return new_name("slice_crc_gate", name)

    lines = []
    leaf_kinds = defaultdict(int)
    for net in sorted(inputs):
        source = new.driver.get(net)
        if net in ("1'b0", "1'b1"):
            tie = "TIELOx1_ASAP7_75t_L L" if net == "1'b0" else "TIEHIx1_ASAP7_75t_L H"
            lines.append(f"net {net_name(net)} tie {tie}")
            leaf_kinds["tie"] += 1
        elif source is None:
            fail(f"cone input {net} has no driver")
        elif source[0] == "port":
            lines.append(f"net {net_name(net)} port {source[1]}")
            leaf_kinds["port"] += 1
        else:
            name, pin = source[1], source[2]
            master = new.cells[name][0]
            cell_kind = kind(master)
            if cell_kind == "register":
                key = rtl_name(name)
                if key in touched and key in added:
                    leaf_kinds["new register"] += 1
                    continue
                lines.append(f"net {net_name(net)} register {db_name(old_ends[key][0])} {pin}")
                leaf_kinds["register"] += 1
            elif cell_kind == "macro":
                lines.append(f"net {net_name(net)} macro {db_name(name)} {pin}")
                leaf_kinds["macro"] += 1
            elif cell_kind == "tie":
                lines.append(f"net {net_name(net)} tie {master} {pin}")
                leaf_kinds["tie"] += 1
            else:
                fail(f"cone input {net} is driven by {name} ({master}), a {cell_kind}")

    # Hand patches' inputs, cells and nets
    hand_cells = defaultdict(int)
    hand_outputs = {}
    for group, netlist in hand.items():
        def hand_net(net):
            return new_name("slice_crc_read_net", net)
        for port, direction in netlist.ports.items():
            if direction != "input":
                continue
            name = port.lstrip("\\")
            if "/" in name:
                register, pin = name.rsplit("/", 1)
                if register in added:
                    register_name, data_pin, clock = new_ends[register]
                    names[("slice_crc_read_net", port)] = net_name(new.cells[register_name][1][pin])
                    leaf_kinds["new register"] += 1
                else:
                    lines.append(f"net {hand_net(port)} register {db_name(old_ends[register][0])} {pin}")
                    leaf_kinds["register" if pin != "D" else "old D"] += 1
            else:
                lines.append(f"net {hand_net(port)} port {port}")
                leaf_kinds["port"] += 1
        for name in sorted(netlist.cells):
            master, pins = netlist.cells[name]
            cell = new_name("slice_crc_read", name)
            lines.append(f"cell {cell} {master} {group}")
            for pin, net in sorted(pins.items()):
                lines.append(f"pin {cell} {pin} {hand_net(net)}")
            hand_cells[group] += 1
        for port, direction in netlist.ports.items():
            if direction == "output":
                hand_outputs[port.lstrip("\\")] = hand_net(port)

    for name in sorted(cell_group):
        master, pins = new.cells[name]
        lines.append(f"cell {cell_name(name)} {master} {cell_group[name]}")
        for pin, net in sorted(pins.items()):
            lines.append(f"pin {cell_name(name)} {pin} {net_name(net)}")

    flops = 0
    reconnected = 0
    for key in order:
        name, pin, clock = new_ends[key]
        master, pins = new.cells[name]
        if key in added:
            scan = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master)
            if not scan:
                fail(f"new register {name} is a {master}, which has no scan twin")
            source = new.driver.get(clock)
            if source is None:
                fail(f"new register {name} has no clock")
            if source[0] == "port":
                clock_source = f"port {source[1]}"
            elif kind(new.cells[source[1]][0]) == "gate":
                clock_source = f"gate {db_name(source[1])}"
            else:
                fail(f"new register {name} is clocked from {source[1]}, not a port or a clock gate")
            lines.append(f"flop {db_name(name)} SDFHx{scan.group(1)}_ASAP7_75t_{scan.group(2)} {touched[key]} {clock_source}")
            lines.append(f"pin {db_name(name)} D {net_name(pins['D'])}")
            lines.append(f"pin {db_name(name)} QN {net_name(pins['QN'])}")
            flops += 1
        else:
            net = hand_outputs[key] if touched[key] in hand else net_name(pins[pin])
            lines.append(f"reconnect {db_name(old_ends[key][0])} {pin} {net} {touched[key]}")
            reconnected += 1

    with open(args.patch, "w") as file:
        file.write("\n".join(lines) + "\n")

    # Report
    by_group = defaultdict(lambda: [0, 0, 0])
    for key in touched:
        by_group[touched[key]][0 if key in added else 1] += 1
    for name, group in cell_group.items():
        by_group[group][2] += 1
    for group, count in hand_cells.items():
        by_group[group][2] += count
    report = [
        f"old netlist  {args.old}: {len(old.cells)} cells, {len(old_ends)} registers and clock gates",
        f"new netlist  {args.new}: {len(new.cells)} cells, {len(new_ends)} registers and clock gates",
        "",
        f"{'group':<10} {'new':>5} {'changed':>8} {'cone cells':>11}",
    ]
    for group, pattern in groups:
        new_count, changed_count, cells = by_group[group]
        report.append(f"{group:<10} {new_count:>5} {changed_count:>8} {cells:>11}")
    report.append("")
    for group, netlist in hand.items():
        report.append(f"{group}: {hand_cells[group]} cells from {netlist.path}, each output equal to the patched"
                      f" netlist's D on {PATTERNS} random patterns")
    report.append(f"built differently but equal on {PATTERNS} random patterns: {len(simulated)} registers and pins")
    report.append("cone inputs: " + ", ".join(f"{count} {name}" for name, count in sorted(leaf_kinds.items())))
    with open(args.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"flow: slice_crc_registers_new {len(added)}")
    print(f"flow: slice_crc_registers_changed {len(changed)}")
    print(f"flow: slice_crc_cone_cells {len(cell_group)}")
    print(f"flow: slice_crc_hand_cells {sum(hand_cells.values())}")
    print(f"flow: slice_crc_flops_added {flops}")
    print(f"flow: slice_crc_registers_reconnected {reconnected}")


if __name__ == "__main__":
    main()

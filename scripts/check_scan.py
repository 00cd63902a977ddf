#!/usr/bin/env python3
"""Shift group shares and scan chains of a flat fbrx_align netlist."""

import argparse
import collections
import os
import re
import sys

# Scan targets
SHARE_RANGE = (31.7, 35.0)
LENGTH_SPREAD = 0.05
CHAIN_COUNT = 12
GROUP_MUX = re.compile(r"^u_clk_mux_g([0-2])[./]u_cell$")

# Spare flops: the cluster prefix and count in the name, and the pins on the cluster's tie-low
SPARE_FLOP = re.compile(r"^(spare_x\d\d_y\d\d)_\w+_(\d+)$")
SPARE_TIED_PINS = ("D", "SCD", "SCE", "RESET_B")


class CheckError(Exception):
    pass


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))')
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise CheckError(f"Liberty: cannot read at {text[position:position + 40]!r}")
            break
        position = match.end()
        string, special, word = match.groups()
        if string is not None:
            yield string[1:-1]
        elif special is not None:
            yield special
        elif word is not None:
            yield word


def liberty_group(tokens, at):
    """Reads the statements of one group body, up to its closing brace: (attributes, groups, next)."""
    attributes, groups = {}, []
    while at < len(tokens):
        name = tokens[at]
        if name == "}":
            return attributes, groups, at + 1
        if name == ";":
            at += 1
            continue
        if tokens[at + 1] == ":":
            value = tokens[at + 2]
            attributes[name] = value
            at += 3
        elif tokens[at + 1] == "(":
            close = tokens.index(")", at + 2)
            arguments = [word for word in tokens[at + 2:close] if word != ","]
            at = close + 1
            if at < len(tokens) and tokens[at] == "{":
                inner, children, at = liberty_group(tokens, at + 1)
                groups.append((name, arguments, inner, children))
            else:
                attributes.setdefault(name, arguments)
        else:
            raise CheckError(f"Liberty: unexpected {name!r} before {tokens[at + 1]!r}")
    raise CheckError("Liberty: a group is not closed")


def function_inputs(function):
    return sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function)))


def evaluate(function, values):
    """Evaluates a Liberty function (! ' * & + | ^, juxtaposition is AND) for a dict of input values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()01]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = value != both()
        return value

    def both():
        value = single()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = single() and value
        return value

    def single():
        token = take()
        if token == "!":
            value = not single()
        elif token == "(":
            value = either()
            if take() != ")":
                raise CheckError(f"Liberty: unbalanced function {function!r}")
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = not value
        return value

    result = either()
    if position != len(tokens):
        raise CheckError(f"Liberty: cannot evaluate {function!r}")
    return result


class Cell:
    def __init__(self, name, attributes, groups):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.gate_clock = None
        self.flop = any(kind in ("ff", "ff_bank") for kind, *_ in groups)
        self.clock_gate = "clock_gating_integrated_cell" in attributes
        for kind, arguments, inner, _ in groups:
            if kind == "pg_pin":
                self.directions.update((pin, "supply") for pin in arguments)
            if kind not in ("pin", "bus"):
                continue
            for pin in arguments:
                self.directions[pin] = inner.get("direction", "")
                if "function" in inner:
                    self.functions[pin] = inner["function"]
                if inner.get("clock") == "true":
                    self.clock_pins.add(pin)
                if inner.get("clock_gate_clock_pin") == "true":
                    self.gate_clock = pin
        self.inputs = sorted(pin for pin, way in self.directions.items() if way == "input")
        self.outputs = sorted(pin for pin, way in self.directions.items() if way == "output")
        self.kind = self.classify()

    def classify(self):
        """buffer, inverter, and2 or mux2 for single-output logic, else ''."""
        if self.flop or self.clock_gate or len(self.outputs) != 1:
            return ""
        function = self.functions.get(self.outputs[0])
        if not function:
            return ""
        used = function_inputs(function)
        if used != self.inputs or len(used) > 3:
            return ""
        table = []
        for bits in range(1 << len(used)):
            values = {pin: bool(bits >> index & 1) for index, pin in enumerate(used)}
            table.append((values, evaluate(function, values)))
        if len(used) == 1:
            return "buffer" if all(out == values[used[0]] for values, out in table) else "inverter"
        if len(used) == 2 and all(out == (values[used[0]] and values[used[1]]) for values, out in table):
            return "and2"
        if set(used) == {"A0", "A1", "S"} and all(out == values["A1" if values["S"] else "A0"] for values, out in table):
            return "mux2"
        return ""


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            tokens = list(liberty_tokens(handle.read()))
        if len(tokens) < 4 or tokens[0] != "library" or tokens[4] != "{":
            raise CheckError(f"{path}: not a Liberty library")
        _, groups, _ = liberty_group(tokens, 5)
        for kind, arguments, inner, children in groups:
            if kind == "cell":
                cells[arguments[0]] = Cell(arguments[0], inner, children)
    return cells


# Verilog

VERILOG_TOKEN = re.compile(
    r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|([()\[\]{},;:.=#]))")


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens, position = [], 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise CheckError(f"netlist line {line}: cannot read {text[position:position + 40].strip()!r}")
            break
        position = match.end()
        escaped, word, sized, number, special = match.groups()
        if escaped:
            tokens.append(("id", escaped))
        elif word:
            tokens.append(("id", word))
        elif sized:
            tokens.append(("const", sized))
        elif number:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", special))
    return tokens


class Netlist:
    """One flat module: cells with named pin connections, ports, and nets joined by assigns."""

    def __init__(self, path, cells):
        with open(path) as handle:
            self.tokens = verilog_tokens(handle.read())
        self.at = 0
        self.library = cells
        self.ranges = {}
        self.inputs, self.outputs = set(), set()
        self.instances = {}
        self.alias = {}
        self.parse()
        self.connect()

    def peek(self, offset=0):
        at = self.at + offset
        return self.tokens[at] if at < len(self.tokens) else ("end", "")

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise CheckError(f"netlist: expected {value or kind}, found {token[1]!r} (token {self.at})")
        self.at += 1
        return token[1]

    def number(self):
        return int(self.take("num"))

    def parse(self):
        self.take("id", "module")
        self.module = self.take("id")
        self.take("sym", "(")
        while self.peek()[1] != ")":
            self.take("id")
            if self.peek()[1] == ",":
                self.take()
        self.take("sym", ")")
        self.take("sym", ";")
        while True:
            keyword = self.peek()
            if keyword == ("id", "endmodule"):
                self.take()
                break
            if keyword[0] != "id":
                raise CheckError(f"netlist: unexpected {keyword[1]!r} (token {self.at})")
            if keyword[1] in ("input", "output", "inout", "wire", "supply0", "supply1"):
                self.declaration()
            elif keyword[1] == "assign":
                self.assignment()
            elif keyword[1] == "module":
                raise CheckError("netlist: more than one module; a flat netlist is expected")
            else:
                self.instance()
        if self.peek()[0] != "end":
            raise CheckError("netlist: more than one module; a flat netlist is expected")

    def declaration(self):
        kind = self.take("id")
        bounds = None
        if self.peek()[1] == "[":
            self.take()
            high = self.number()
            self.take("sym", ":")
            low = self.number()
            self.take("sym", "]")
            bounds = (high, low)
        while True:
            name = self.take("id")
            self.ranges[name] = bounds
            bits = self.bits(name, bounds)
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)
            elif kind in ("supply0", "supply1"):
                for bit in bits:
                    self.alias[bit] = "1'b" + kind[-1]
            if self.peek()[1] != ",":
                break
            self.take()
        self.take("sym", ";")

    @staticmethod
    def bits(name, bounds):
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        """The bits of a connection expression, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.peek()[1] != ",":
                    break
                self.take()
            self.take("sym", "}")
            return bits
        if kind == "const":
            self.take()
            width, _, digits = value.partition("'")
            base = digits.lstrip("sS")[0].lower()
            digits = digits.lstrip("sS")[1:].replace("_", "")
            if base != "b":
                digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
            width = int(width) if width else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        if kind == "num":
            raise CheckError(f"netlist: unsized constant {value} (token {self.at})")
        name = self.take("id")
        if self.peek()[1] == "[":
            self.take()
            high = self.number()
            if self.peek()[1] == ":":
                self.take()
                low = self.number()
                self.take("sym", "]")
                return self.bits(name, (high, low))
            self.take("sym", "]")
            return [f"{name}[{high}]"]
        if name in self.ranges:
            return self.bits(name, self.ranges[name])
        return [name]

    def assignment(self):
        self.take("id", "assign")
        left = self.expression()
        self.take("sym", "=")
        right = self.expression()
        self.take("sym", ";")
        if len(left) != len(right):
            raise CheckError(f"netlist: assign of {len(right)} bits to {len(left)} (token {self.at})")
        for one, other in zip(left, right):
            self.join(one, other)

    def instance(self):
        cell = self.take("id")
        if self.peek()[1] == "#":
            raise CheckError(f"netlist: parameters on {cell}; a gate-level netlist is expected")
        name = self.take("id")
        self.take("sym", "(")
        pins = {}
        while self.peek()[1] != ")":
            self.take("sym", ".")
            pin = self.take("id")
            self.take("sym", "(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take("sym", ")")
            if self.peek()[1] == ",":
                self.take()
        self.take("sym", ")")
        self.take("sym", ";")
        if cell not in self.library:
            raise CheckError(f"netlist: {name} is a {cell}, which no Liberty file given defines")
        self.instances[plain(name)] = (cell, pins)

    def root(self, net):
        while net in self.alias and self.alias[net] != net:
            net = self.alias[net]
        return net

    def join(self, one, other):
        one, other = self.root(one), self.root(other)
        if one != other:
            if one.startswith("1'b"):
                one, other = other, one
            self.alias[one] = other

    def connect(self):
        """Driver and loads of every net: ('port', name) or (instance, pin)."""
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port in self.inputs:
            self.drive(self.root(port), ("port", port))
        for port in self.outputs:
            self.loads[self.root(port)].append(("port", port))
        for name, (cell, pins) in self.instances.items():
            view = self.library[cell]
            for pin, bits in pins.items():
                direction = view.directions.get(pin)
                if direction is None:
                    raise CheckError(f"netlist: {name} ({cell}) has no pin {pin}")
                for bit in bits:
                    net = self.root(bit)
                    if net.startswith("1'b") or direction == "supply":
                        continue
                    if direction == "output":
                        self.drive(net, (name, pin))
                    else:
                        self.loads[net].append((name, pin))

    def drive(self, net, source):
        if net in self.driver and self.driver[net] != source:
            raise CheckError(f"netlist: net {net} has two drivers, {self.driver[net]} and {source}")
        self.driver[net] = source

    def net(self, instance, pin):
        bits = self.instances[instance][1].get(pin, [])
        if len(bits) != 1:
            return None
        return self.root(bits[0])

    def cell(self, instance):
        return self.library[self.instances[instance][0]]


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Tracing

def source(netlist, net, inverted=False):
    """The first driver behind buffers and inverters: ((instance or 'port', pin or port), inverted)."""
    for _ in range(256):
        if net is None or net.startswith("1'b"):
            return (None, net), inverted
        driver = netlist.driver.get(net)
        if driver is None:
            return (None, net), inverted
        instance, pin = driver
        if instance == "port":
            return driver, inverted
        view = netlist.cell(instance)
        if view.kind not in ("buffer", "inverter"):
            return driver, inverted
        inverted ^= view.kind == "inverter"
        net = netlist.net(instance, view.inputs[0])
    raise CheckError(f"netlist: buffer chain without end at {net}")


def from_port(netlist, net, port):
    (kind, name), inverted = source(netlist, net)
    return kind == "port" and name == port and not inverted


def group_of(netlist, flop):
    """The shift group of a flop: the group mux that its clock comes from."""
    view = netlist.cell(flop)
    if len(view.clock_pins) != 1:
        raise CheckError(f"{flop}: {view.name} has no single clock pin")
    net = netlist.net(flop, next(iter(view.clock_pins)))
    for _ in range(64):
        (instance, pin), inverted = source(netlist, net)
        if instance is None or instance == "port":
            raise CheckError(f"{flop}: its clock comes from {pin or 'nothing'}, not from a group mux")
        match = GROUP_MUX.match(instance)
        if match:
            if inverted:
                raise CheckError(f"{flop}: its clock is inverted after {instance}")
            return int(match.group(1))
        view = netlist.cell(instance)
        if view.clock_gate:
            net = netlist.net(instance, view.gate_clock)
        elif view.kind == "mux2":
            select = netlist.net(instance, "S")
            if not (from_port(netlist, select, "test_mode") or from_port(netlist, select, "scan_en")):
                raise CheckError(f"{flop}: its clock passes {instance}, whose select is no test control")
            net = netlist.net(instance, "A1")
        else:
            raise CheckError(f"{flop}: its clock passes {instance} ({view.name}), which is no clock cell")
    raise CheckError(f"{flop}: clock path without end")


def first_stage(netlist, flop):
    """A synchronizer's first stage: D from a port, and Q feeding only the D (and SCD) of one other flop."""
    (kind, _), _ = source(netlist, netlist.net(flop, "D"))
    if kind != "port":
        return False
    loads = [load for load in netlist.loads.get(netlist.net(flop, "Q"), []) if load[0] != flop]
    others = {instance for instance, _ in loads}
    if len(others) != 1 or "port" in others:
        return False
    return netlist.cell(others.pop()).flop and any(pin == "D" for _, pin in loads)


def spare_fault(netlist, flop):
    """Why a spare_x flop is no spare held in reset, or None when it is one."""
    match = SPARE_FLOP.match(flop)
    if not match:
        return "its name gives no cluster and count"
    tie = f"{match.group(1)}_tielo_{match.group(2)}"
    if tie not in netlist.instances or netlist.instances[tie][0] != "sg13g2_tielo":
        return f"its cluster has no sg13g2_tielo {tie}"
    low = netlist.net(tie, "L_LO")
    if low is None:
        return f"{tie} drives no net"
    view = netlist.cell(flop)
    for pin in SPARE_TIED_PINS:
        if pin not in view.directions:
            return f"{view.name} has no pin {pin}"
        net = netlist.net(flop, pin)
        if net != low:
            return f"its {pin} is on {net or 'no net'}, not on {low} of {tie}"
    for pin in view.outputs:
        loads = netlist.loads.get(netlist.net(flop, pin)) or []
        if loads:
            instance, load = loads[0]
            return f"its {pin} drives {'port ' + load if instance == 'port' else instance + '/' + load}"
    return None


def spare_flops(netlist, flops):
    """The spare flops held in reset, and the reason why each other spare_x flop is none."""
    spares, others = set(), {}
    for flop in flops:
        if not flop.startswith("spare_x"):
            continue
        reason = spare_fault(netlist, flop)
        if reason:
            others[flop] = reason
        else:
            spares.add(flop)
    return spares, others


def unit_of(instance):
    return instance.split(".", 1)[0] if instance.startswith("u_") and "." in instance else "(top)"


# Checks

def read_chains(path):
    chains = collections.defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit() or not re.fullmatch(r"G[0-2]", words[3]):
                raise CheckError(f"{path} line {number}: expected 'chain order instance group', found {line.strip()!r}")
            chains[int(words[0])].append((int(words[1]), words[2], int(words[3][1])))
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


def kit_liberty():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    return [
        f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
        f"{kit}/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
        f"{kit}/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
    ]


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Without a chain file only the group shares are checked, as on the synthesized netlist.")
    parser.add_argument("netlist", help="flat gate-level Verilog")
    parser.add_argument("chains", nargs="?", help="chain file written by flow/scan_stitch.tcl")
    parser.add_argument("--liberty", action="append", help="Liberty files (default: the kit's cells and SRAMs, typical)")
    options = parser.parse_args()

    failures = []
    try:
        netlist = Netlist(options.netlist, read_liberty(options.liberty or kit_liberty()))
        flops = sorted(name for name in netlist.instances if netlist.cell(name).flop)
        if not flops:
            raise CheckError("netlist: no flops")

        # Spare flops never shift, so they stay out of the shares and the chains
        spares, others = spare_flops(netlist, flops)
        if spares:
            print(f"spare flops: {len(spares)}, held in reset, off the chains")
            flops = [flop for flop in flops if flop not in spares]
        group = {flop: group_of(netlist, flop) for flop in flops}

        # Shares per group and unit
        counts = collections.Counter(group.values())
        units = collections.defaultdict(collections.Counter)
        for flop in flops:
            units[unit_of(flop)][group[flop]] += 1
        print(f"{'unit':24} {'G0':>6} {'G1':>6} {'G2':>6} {'total':>7}")
        for unit in sorted(units):
            row = units[unit]
            print(f"{unit:24} {row[0]:6} {row[1]:6} {row[2]:6} {sum(row.values()):7}")
        print(f"{'all':24} {counts[0]:6} {counts[1]:6} {counts[2]:6} {len(flops):7}")
        for index in range(3):
            share = 100.0 * counts[index] / len(flops)
            print(f"G{index}: {counts[index]} flops, {share:.1f}%")
            if not SHARE_RANGE[0] <= share <= SHARE_RANGE[1]:
                failures.append(f"G{index} holds {share:.1f}% of the flops, outside {SHARE_RANGE[0]}% to {SHARE_RANGE[1]}%")

        if options.chains:
            failures += check_chains(netlist, flops, group, read_chains(options.chains), spares, others)
        else:
            print("chains: not checked, no chain file given")
    except (CheckError, OSError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL: {failure}")
    print("scan check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def check_chains(netlist, flops, group, chains, spares, others):
    failures = []
    plain_flops = [flop for flop in flops if "SCD" not in netlist.cell(flop).directions]
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops have no scan input, such as {plain_flops[0]}")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        failures.append(f"chains {sorted(chains)} are not 0 to {CHAIN_COUNT - 1}")

    seen = collections.Counter()
    lengths = {}
    for chain, links in sorted(chains.items()):
        links.sort()
        if [order for order, _, _ in links] != list(range(len(links))):
            failures.append(f"chain {chain}: the order numbers are not 0 to {len(links) - 1}")
        members = [name for _, name, _ in links]
        seen.update(members)
        lengths[chain] = len(members)
        held = [name for name in members if name in spares]
        if held:
            failures.append(f"chain {chain}: {held[0]} is a spare flop held in reset, which cannot shift")
            continue
        unknown = [name for name in members if name not in group]
        if unknown:
            failures.append(f"chain {chain}: {unknown[0]} is no flop of the netlist")
            continue
        for _, name, listed in links:
            if listed != group[name]:
                failures.append(f"chain {chain}: {name} is listed in G{listed} but is clocked from G{group[name]}")

        # Direction: a chain may only run from a later group into an earlier one
        for previous, name in zip(members, members[1:]):
            if group[name] > group[previous]:
                failures.append(f"chain {chain}: {previous} (G{group[previous]}) feeds {name} (G{group[name]}), an earlier group into a later one")

        # Connections in the netlist
        expected = ("port", f"scan_in[{chain}]")
        for name in members:
            (driver, pin), inverted = source(netlist, netlist.net(name, "SCD"))
            if (driver, pin) != expected or inverted:
                failures.append(f"chain {chain}: SCD of {name} comes from {driver} {pin}, not from {expected[0]} {expected[1]}")
            if not from_port(netlist, netlist.net(name, "SCE"), "scan_en"):
                failures.append(f"chain {chain}: SCE of {name} is not driven by scan_en")
            expected = (name, "Q")
        failures += check_output(netlist, chain, members[-1])

        if first_stage(netlist, members[-1]):
            failures.append(f"chain {chain}: ends on {members[-1]}, a synchronizer's first stage")
        groups = [group[name] for index, name in enumerate(members) if index == 0 or group[members[index - 1]] != group[name]]
        print(f"chain {chain}: {len(members)} flops, groups {' into '.join(f'G{one}' for one in groups)}")

    twice = [name for name, count in seen.items() if count > 1]
    if twice:
        failures.append(f"{len(twice)} flops are on more than one chain, such as {twice[0]}")
    missing = [flop for flop in flops if flop not in seen]
    if missing:
        failures.append(f"{len(missing)} flops are on no chain, such as {missing[0]}")
    for flop in [flop for flop in missing if flop in others][:5]:
        failures.append(f"{flop} is on no chain and is no spare flop: {others[flop]}")
    if lengths:
        shortest, longest = min(lengths.values()), max(lengths.values())
        print(f"chain lengths: {shortest} to {longest}")
        if longest > shortest * (1 + LENGTH_SPREAD):
            failures.append(f"chain lengths {shortest} to {longest} differ by more than {100 * LENGTH_SPREAD:.0f}%")
    return failures


def check_output(netlist, chain, last):
    """scan_out[chain] is the AND of the last flop's Q and test_mode."""
    port = f"scan_out[{chain}]"
    (gate, pin), inverted = source(netlist, netlist.root(port))
    if gate in (None, "port") or netlist.cell(gate).kind != "and2" or inverted:
        return [f"chain {chain}: {port} is not driven by an AND gate"]
    inputs = [source(netlist, netlist.net(gate, one)) for one in netlist.cell(gate).inputs]
    if sorted(inputs) != sorted([((last, "Q"), False), (("port", "test_mode"), False)]):
        return [f"chain {chain}: {gate} does not gate Q of {last} with test_mode"]
    return []


if __name__ == "__main__":
    sys.exit(main())

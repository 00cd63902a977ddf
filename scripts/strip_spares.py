#!/usr/bin/env python3
"""Spare cells taken out of a flat final netlist ahead of equivalence, when nothing else reads their outputs."""

import argparse
import os
import re
import sys

NAME = "strip_spares"
SPARE = re.compile(r"^spare_x")
DRIVING = ("OUTPUT", "INOUT")
PORTS = ("input", "output", "inout")
DECLARATIONS = PORTS + ("wire", "tri", "supply0", "supply1")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ?_]+|\d+)
  | (?P<punct>[()\[\]{}.,;:=\#])
""", re.S | re.X)


class NetlistError(Exception):
    pass


def default_lef():
    return os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef",
                        "sg13g2_stdcell.lef")


def pin_directions(paths):
    """Signal pin directions of every macro in the LEFs."""
    cells = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", macro.group(2), re.S | re.M):
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else None
            cells[macro.group(1)] = pins
    return cells


def tokens(text):
    """(kind, text, offset) of every token that is not space or a comment."""
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastgroup not in ("space", "comment"):
            found.append((match.lastgroup, match.group(), match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"line {line}: cannot read {text[position:position + 20]!r}")
    return found


def statements(found):
    """Statements of the one module, each as its tokens up to and including the semicolon."""
    modules = sum(1 for kind, word, _ in found if kind == "name" and word == "module")
    if modules != 1:
        raise NetlistError(f"{modules} modules, a flat netlist has one")
    current = []
    for token in found:
        if token[0] == "name" and token[1] == "endmodule" and not current:
            continue
        current.append(token)
        if token[1] == ";":
            yield current
            current = []
    if current:
        raise NetlistError(f"statement at offset {current[0][2]} has no semicolon")


def identifier(token):
    return token[1][1:] if token[0] == "escaped" else token[1]


def bits(name, select, ranges):
    if select is None:
        if name not in ranges:
            return [name]
        first, last = ranges[name]
    else:
        first, last = select
    step = 1 if last >= first else -1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def references(expression, ranges):
    """Net bits of a connection, assign or port list, with selects and concatenations flattened."""
    found = []
    index = 0
    while index < len(expression):
        kind = expression[index][0]
        if kind not in ("name", "escaped"):
            index += 1
            continue
        name = identifier(expression[index])
        select = None
        if index + 1 < len(expression) and expression[index + 1][1] == "[":
            end = next(position for position in range(index + 1, len(expression)) if expression[position][1] == "]")
            numbers = [int(token[1]) for token in expression[index + 2:end] if token[0] == "number"]
            select = (numbers[0], numbers[-1])
            index = end
        found += bits(name, select, ranges)
        index += 1
    return found


class Instance:
    __slots__ = ("master", "name", "pins", "start", "end")

    def __init__(self, master, name, pins, start, end):
        self.master = master
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


def parse(text):
    """Instances with the net bits of their pins, the bits of all ports and of output ports, and assigned bits."""
    ranges = {}
    ports = []
    outputs = []
    assigned = []
    instances = []
    for statement in statements(tokens(text)):
        head = statement[0][1]
        if head == "module":
            continue
        if head in DECLARATIONS:
            rest = statement[1:-1]
            span = None
            if rest and rest[0][1] == "[":
                close = next(index for index, token in enumerate(rest) if token[1] == "]")
                numbers = [int(token[1]) for token in rest[:close] if token[0] == "number"]
                span = (numbers[0], numbers[-1])
                rest = rest[close + 1:]
            names = [identifier(token) for token in rest if token[0] in ("name", "escaped")]
            for name in names:
                if span is not None:
                    ranges[name] = span
                if head in PORTS:
                    ports += bits(name, None, ranges)
                if head in ("output", "inout"):
                    outputs += bits(name, None, ranges)
            continue
        if head == "assign":
            assigned += references(statement[1:-1], ranges)
            continue
        if len(statement) < 4 or statement[0][0] not in ("name", "escaped") \
                or statement[1][0] not in ("name", "escaped") or statement[2][1] != "(":
            line = text.count("\n", 0, statement[0][2]) + 1
            raise NetlistError(f"line {line}: not an instance with named connections")
        pins = {}
        body = statement[3:-2]
        index = 0
        while index < len(body):
            if body[index][1] == ",":
                index += 1
                continue
            if body[index][1] != "." or index + 2 >= len(body) or body[index + 2][1] != "(":
                line = text.count("\n", 0, body[index][2]) + 1
                raise NetlistError(f"line {line}: {identifier(statement[1])} has a connection by position")
            depth = 0
            end = index + 2
            while True:
                depth += {"(": 1, ")": -1}.get(body[end][1], 0)
                if depth == 0:
                    break
                end += 1
            pins[body[index + 1][1]] = references(body[index + 3:end], ranges)
            index = end + 1
        instances.append(Instance(statement[0][1], identifier(statement[1]), pins, statement[0][2],
                                  statement[-1][2] + 1))
    return instances, ports, outputs, assigned


def whole_lines(text, start, end):
    """The span widened to whole lines where the statement stands on lines of its own."""
    line_start = text.rfind("\n", 0, start) + 1
    if text[line_start:start].strip() == "":
        start = line_start
    line_end = text.find("\n", end)
    line_end = len(text) if line_end < 0 else line_end + 1
    if text[end:line_end].strip() == "":
        end = line_end
    return start, end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Verilog netlist of the final layout")
    parser.add_argument("--out", required=True, help="the netlist without its spare cells")
    parser.add_argument("--lef", nargs="+", help="cell LEFs for the pin directions (default: the kit's)")
    args = parser.parse_args()

    def fail(reason):
        if os.path.exists(args.out):
            os.remove(args.out)
        print(f"FAIL {NAME} {reason}")
        return 1

    try:
        cells = pin_directions(args.lef or [default_lef()])
        with open(args.netlist) as handle:
            text = handle.read()
        instances, ports, outputs, assigned = parse(text)
    except (OSError, ValueError, NetlistError) as error:
        return fail(f"cannot read the inputs: {error}")

    spares = [instance for instance in instances if SPARE.match(instance.name)]
    if not spares:
        return fail(f"no spare instances in {args.netlist}")

    # Nets that the spares drive
    driven = {}
    unknown = []
    for instance in spares:
        pins = cells.get(instance.master)
        if pins is None:
            unknown.append(f"{instance.name} is a {instance.master}, which no LEF holds")
            continue
        for pin, nets in instance.pins.items():
            direction = pins.get(pin)
            if direction is None:
                unknown.append(f"{instance.name}/{pin} has no direction in the LEF of {instance.master}")
            elif direction in DRIVING:
                for net in nets:
                    driven[net] = f"{instance.name}/{pin}"
    if unknown:
        return fail(f"{len(unknown)} spare pins without a direction, first {unknown[0]}")

    # Readers of those nets outside the spares
    readers = []
    for instance in instances:
        if SPARE.match(instance.name):
            continue
        for pin, nets in instance.pins.items():
            readers += [f"{instance.name}/{pin} on {net}, driven by {driven[net]}" for net in nets if net in driven]
    readers += [f"output port {net}, driven by {driven[net]}" for net in outputs if net in driven]
    readers += [f"assign of {net}, driven by {driven[net]}" for net in assigned if net in driven]
    if readers:
        return fail(f"spare outputs read outside the spare cells ({len(readers)}), first {readers[0]}")

    # Nets that no pin outside the spares touches
    functional = {net for instance in instances if not SPARE.match(instance.name)
                  for nets in instance.pins.values() for net in nets}
    functional.update(ports, assigned)
    spare_nets = {net for instance in spares for nets in instance.pins.values() for net in nets}
    left = spare_nets - functional

    pieces = []
    position = 0
    for instance in sorted(spares, key=lambda instance: instance.start):
        start, end = whole_lines(text, instance.start, instance.end)
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    stripped = "".join(pieces)

    try:
        kept = parse(stripped)[0]
    except NetlistError as error:
        return fail(f"the stripped copy cannot be read: {error}")
    if len(kept) != len(instances) - len(spares) or any(SPARE.match(instance.name) for instance in kept):
        return fail(f"the stripped copy holds {len(kept)} instances, not {len(instances) - len(spares)}")
    try:
        with open(args.out + ".tmp", "w") as handle:
            handle.write(stripped)
        os.replace(args.out + ".tmp", args.out)
    except OSError as error:
        return fail(f"cannot write the copy: {error}")
    print(f"PASS {NAME} {len(spares)} spare instances removed of {len(instances)}, {len(left)} nets left only on "
          f"spare cells, {len(instances) - len(spares)} instances kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Scan shift simulation of a stitched fbrx_align netlist through every chain."""

import argparse
import collections
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan import (GROUP_MUX, Cell, CheckError, Netlist, liberty_group, liberty_tokens, read_chains,  # noqa: E402
                        spare_flops)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Scan targets
CHAIN_COUNT = 12
GROUP_COUNT = 3
EDGE_SHARE_LIMIT = 35.0
MINIMUM_SEPARATION = 0.5

# Patterns and timing of the models
MARGIN = 32
INPUT_SLEW = 0.1
DELAY_CELLS = re.compile(r"^u_clk_delay_g[12][./]")
CLOCK_GATE_MODEL = os.path.join(ROOT, "tb", "sg13g2_slgcp_1.v")
BENCH = os.path.join(ROOT, "tb", "scan_shift_tb.sv")


# Liberty functions as trees, written to Verilog and evaluated in three values (0, 1, None)

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        tree = exclusive()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, exclusive())
        return tree

    def exclusive():
        tree = both()
        while peek() == "^":
            take()
            tree = ("xor", tree, both())
        return tree

    def both():
        tree = single()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, single())
        return tree

    def single():
        token = take()
        if token == "!":
            tree = ("not", single())
        elif token == "(":
            tree = either()
            if take() != ")":
                raise CheckError(f"Liberty: unbalanced function {text!r}")
        elif token in ("0", "1"):
            tree = ("const", int(token))
        else:
            tree = ("pin", token)
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    if not tokens:
        raise CheckError(f"Liberty: empty function {text!r}")
    tree = either()
    if position != len(tokens):
        raise CheckError(f"Liberty: cannot read function {text!r}")
    return tree


def verilog(tree):
    kind = tree[0]
    if kind == "pin":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(tree[1])} {operator} {verilog(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(pins_of(branch) for branch in tree[1:]))


# Liberty cells

class View:
    """A library cell as the models and the capture evaluation need it."""

    def __init__(self, name, attributes, groups, templates, macro):
        self.name = name
        self.cell = Cell(name, attributes, groups)
        self.macro = macro
        self.capacitance = {}
        self.widths = {}
        self.functions = {}
        self.arcs = collections.defaultdict(list)
        self.ff = None
        self.latch = any(kind in ("latch", "latch_bank") for kind, *_ in groups)
        self.templates = templates
        for kind, arguments, inner, children in groups:
            if kind == "ff":
                self.ff = self.read_ff(arguments, inner)
            if kind not in ("pin", "bus"):
                continue
            for pin in arguments:
                self.capacitance[pin] = float(inner.get("capacitance", 0.0))
                if kind == "bus":
                    self.widths[pin] = inner.get("bus_type")
                if "function" in inner and not macro:
                    self.functions[pin] = parse_function(inner["function"])
                for timing_kind, _, timing, tables in children:
                    if timing_kind == "timing":
                        self.arcs[pin].append((timing, {
                            table_kind: dict(table, template=table_arguments[0] if table_arguments else None)
                            for table_kind, table_arguments, table, _ in tables}))
        if self.ff:
            state, inverted = self.ff["state"]
            for pin, tree in self.functions.items():
                if not pins_of(tree) <= {state, inverted}:
                    raise CheckError(f"{name}: output {pin} is not a function of the flop state alone")

    def read_ff(self, arguments, inner):
        if len(arguments) != 2:
            raise CheckError(f"{self.name}: ff group with {len(arguments)} names")
        ff = {"state": tuple(arguments)}
        for key in ("clocked_on", "next_state", "clear", "preset"):
            ff[key] = parse_function(inner[key]) if key in inner else None
        if ff["clocked_on"] is None or ff["next_state"] is None:
            raise CheckError(f"{self.name}: ff group without clocked_on or next_state")
        return ff

    def delay(self, related, output, slew, load, timing_types=("combinational",)):
        """Slowest (rise, fall) delay and transition over the arcs from a related pin."""
        best = [0.0, 0.0, 0.0, 0.0]
        found = False
        for timing, tables in self.arcs.get(output, []):
            if timing.get("related_pin") != related or timing.get("timing_type", "combinational") not in timing_types:
                continue
            for index, kind in enumerate(("cell_rise", "cell_fall", "rise_transition", "fall_transition")):
                if kind not in tables:
                    raise CheckError(f"{self.name}: arc {related} to {output} has no {kind} table")
                best[index] = max(best[index], self.lookup(tables[kind], slew, load))
            found = True
        if not found:
            raise CheckError(f"{self.name}: no arc from {related} to {output}")
        return best

    def lookup(self, table, slew, load):
        template = self.templates.get(table["template"], {})
        if template.get("variable_1") != "input_net_transition" or template.get("variable_2") != "total_output_net_capacitance":
            raise CheckError(f"{self.name}: delay table {table['template']} is not indexed by slew and load")
        slews = numbers(table.get("index_1") or template.get("index_1"))
        loads = numbers(table.get("index_2") or template.get("index_2"))
        rows = [numbers([row]) for row in table["values"]]
        if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
            raise CheckError(f"{self.name}: delay table of the wrong size")
        row, across = bracket(slews, slew)
        column, down = bracket(loads, load)
        top = rows[row][column] * (1 - down) + rows[row][column + 1] * down
        bottom = rows[row + 1][column] * (1 - down) + rows[row + 1][column + 1] * down
        return top * (1 - across) + bottom * across


def numbers(strings):
    return [float(word) for text in strings for word in text.replace(",", " ").split()]


def bracket(axis, value):
    """Index and fraction of value between two points of axis, held within the table."""
    value = min(max(value, axis[0]), axis[-1])
    for index in range(len(axis) - 1):
        if value <= axis[index + 1]:
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    return len(axis) - 2, 1.0


def read_library(path, macro):
    with open(path) as handle:
        tokens = list(liberty_tokens(handle.read()))
    if len(tokens) < 5 or tokens[0] != "library" or tokens[4] != "{":
        raise CheckError(f"{path}: not a Liberty library")
    _, groups, _ = liberty_group(tokens, 5)
    templates = {arguments[0]: inner for kind, arguments, inner, _ in groups if kind == "lu_table_template"}
    bus_widths = {arguments[0]: int(inner["bit_width"]) for kind, arguments, inner, _ in groups if kind == "type"}
    views = {}
    for kind, arguments, inner, children in groups:
        if kind != "cell":
            continue
        view = View(arguments[0], inner, children, templates, macro)
        view.widths = {pin: bus_widths[kind_name] for pin, kind_name in view.widths.items() if kind_name in bus_widths}
        views[view.name] = view
    return views


# Netlist roles

def flop_output(view):
    """The output pin that carries the flop state itself."""
    state = view.ff["state"][0]
    for pin, tree in view.functions.items():
        if tree == ("pin", state):
            return pin
    raise CheckError(f"{view.name}: no output carries {state}")


def pin_load(netlist, views, net):
    total = 0.0
    for instance, pin in netlist.loads.get(net, []):
        if instance != "port":
            total += views[netlist.instances[instance][0]].capacitance.get(pin, 0.0)
    return total


def timing(netlist, views, chains):
    """Delays of the stagger cells, the group multiplexers and the flops, in ns."""
    annotations = {}

    # Stagger cells, each at its own load and at the slew of the cell before it
    slews = {}
    cells = sorted(name for name in netlist.instances if DELAY_CELLS.match(name))
    if len(cells) < 2:
        raise CheckError("netlist: no delay cells under u_clk_delay_g1 and u_clk_delay_g2")
    pending = list(cells)
    while pending:
        progressed = False
        for name in list(pending):
            view = views[netlist.instances[name][0]]
            if len(view.cell.inputs) != 1 or len(view.cell.outputs) != 1:
                raise CheckError(f"{name}: {view.name} is no single-input delay cell")
            input_net = netlist.net(name, view.cell.inputs[0])
            driver = netlist.driver.get(input_net, ("port", ""))[0]
            if driver in pending:
                continue
            slew = slews.get(driver, INPUT_SLEW)
            output = view.cell.outputs[0]
            load = pin_load(netlist, views, netlist.net(name, output))
            rise, fall, rise_slew, fall_slew = view.delay(view.cell.inputs[0], output, slew, load)
            annotations[name] = (round(rise, 3), round(fall, 3), load)
            slews[name] = max(rise_slew, fall_slew)
            pending.remove(name)
            progressed = True
        if not progressed:
            raise CheckError("netlist: the delay cells form a loop")

    # Group multiplexers, all at the mean load of the three, as a balanced tree would leave them
    muxes = {}
    for name in netlist.instances:
        match = GROUP_MUX.match(name)
        if match:
            muxes[int(match.group(1))] = name
    if sorted(muxes) != list(range(GROUP_COUNT)):
        raise CheckError(f"netlist: group multiplexers for {sorted(muxes)}, not 0 to {GROUP_COUNT - 1}")
    loads = []
    for name in muxes.values():
        view = views[netlist.instances[name][0]]
        if view.cell.kind != "mux2":
            raise CheckError(f"{name}: {view.name} is no two-input multiplexer")
        loads.append(pin_load(netlist, views, netlist.net(name, view.cell.outputs[0])))
    load = sum(loads) / len(loads)
    for name in muxes.values():
        view = views[netlist.instances[name][0]]
        rise, fall, _, _ = view.delay("A1", view.cell.outputs[0], INPUT_SLEW, load)
        annotations[name] = (round(rise, 3), round(fall, 3), load)

    # Flops, by type at the mean load of their outputs
    flop_delays = {}
    by_type = collections.defaultdict(list)
    for name in {name for links in chains.values() for _, name, _ in links}:
        by_type[netlist.instances[name][0]].append(name)
    for cell, names in sorted(by_type.items()):
        view = views[cell]
        output = flop_output(view)
        clock = sorted(pins_of(view.ff["clocked_on"]))[0]
        load = sum(pin_load(netlist, views, netlist.net(name, output)) for name in names) / len(names)
        rise, fall, _, _ = view.delay(clock, output, INPUT_SLEW, load, ("rising_edge", "falling_edge"))
        flop_delays[cell] = (round(rise, 3), round(fall, 3), load)
    return annotations, muxes, flop_delays


# Cell models, written from the Liberty views of the cells that the netlist uses

def port_declarations(view, netlist_widths):
    lines = []
    for pin in sorted(view.cell.directions):
        direction = view.cell.directions[pin]
        if direction not in ("input", "output"):
            continue
        width = view.widths.get(pin, netlist_widths.get(pin, 1))
        bits = f" [{width - 1}:0]" if width > 1 else ""
        lines.append(f"    {direction}{bits} {pin};")
    return lines


def write_models(path, views, used, netlist_widths, flop_delays, timed):
    lines = ["// Cell models for the scan shift simulation, written from the kit's Liberty", "", "`timescale 1ns/1ps", ""]
    for name in sorted(used):
        view = views[name]
        ports = sorted(pin for pin, direction in view.cell.directions.items() if direction in ("input", "output"))
        if view.cell.clock_gate:
            if name != "sg13g2_slgcp_1":
                raise CheckError(f"{name}: clock gate without a model (only sg13g2_slgcp_1 has one)")
            continue
        if view.latch:
            raise CheckError(f"{name}: latch cells have no model here")
        lines.append(f"module {name} ({', '.join(ports)});")
        lines += port_declarations(view, netlist_widths.get(name, {}))
        if view.macro:
            # Disabled in test mode, so its outputs stay unknown
            for pin in sorted(view.cell.outputs):
                lines.append(f"    assign {pin} = 'x;")
        elif view.ff:
            lines += flop_model(view, flop_delays.get(name, (0.0, 0.0, 0.0)))
        else:
            delay = ""
            if name in timed:
                lines.append("    parameter real RISE = 0.0;")
                lines.append("    parameter real FALL = 0.0;")
                delay = " #(RISE, FALL)"
            for pin in view.cell.outputs:
                if pin not in view.functions:
                    raise CheckError(f"{name}: output {pin} has no function")
                lines.append(f"    assign{delay} {pin} = {verilog(view.functions[pin])};")
        lines += ["endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def edge(tree, what):
    if tree[0] == "pin":
        return f"posedge {tree[1]}"
    if tree[0] == "not" and tree[1][0] == "pin":
        return f"negedge {tree[1][1]}"
    raise CheckError(f"{what} {verilog(tree)} is not a single pin")


def flop_model(view, delays):
    state, inverted = view.ff["state"]
    events = [edge(view.ff["clocked_on"], "clock")]
    for key in ("clear", "preset"):
        if view.ff[key] is not None:
            events.append(edge(view.ff[key], key))
    lines = [
        f"    parameter real CLOCK_TO_Q_RISE = {delays[0]:.3f};",
        f"    parameter real CLOCK_TO_Q_FALL = {delays[1]:.3f};",
        f"    reg {state};",
        f"    wire {inverted} = ~{state};",
        f"    always @({' or '.join(events)})",
    ]
    branch = "if"
    for key, value in (("clear", 0), ("preset", 1)):
        if view.ff[key] is not None:
            lines.append(f"        {branch} ({verilog(view.ff[key])})")
            lines.append(f"            {state} <= 1'b{value};")
            branch = "else if"
    if branch == "if":
        lines.append(f"        {state} <= {verilog(view.ff['next_state'])};")
    else:
        lines.append("        else")
        lines.append(f"            {state} <= {verilog(view.ff['next_state'])};")
    for pin in view.cell.outputs:
        lines.append(f"    assign #(CLOCK_TO_Q_RISE, CLOCK_TO_Q_FALL) {pin} = {verilog(view.functions[pin])};")
    return lines


# Capture, evaluated without delays from the state that the load leaves

class Capture:
    def __init__(self, netlist, views):
        self.netlist = netlist
        self.views = views
        self.flops, self.gates, self.macros, logic = [], [], [], []
        for name, (cell, _) in netlist.instances.items():
            view = views[cell]
            if view.macro:
                self.macros.append(name)
            elif view.ff:
                self.flops.append(name)
            elif view.cell.clock_gate:
                self.gates.append(name)
            elif view.cell.outputs:
                logic.append(name)
        self.order = self.sort(logic + self.gates)

    def sort(self, names):
        """Combinational cells and clock gates, each after the cells that drive its inputs."""
        members = set(names)
        order, done, active = [], set(), set()
        for start in names:
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in done:
                    continue
                if expanded:
                    active.discard(name)
                    done.add(name)
                    order.append(name)
                    continue
                if name in active:
                    raise CheckError(f"netlist: combinational loop through {name}")
                active.add(name)
                stack.append((name, True))
                view = self.views[self.netlist.instances[name][0]]
                for pin in view.cell.inputs:
                    driver = self.netlist.driver.get(self.netlist.net(name, pin), ("port", ""))[0]
                    if driver in members and driver not in done:
                        stack.append((driver, False))
        return order

    def value(self, values, net):
        if net is None:
            return None
        if net.startswith("1'b"):
            return int(net[3])
        return values.get(net)

    def inputs(self, values, name):
        view = self.views[self.netlist.instances[name][0]]
        return {pin: self.value(values, self.netlist.net(name, pin)) for pin in view.cell.inputs}

    def evaluate(self, ports, state, latched=None):
        """Net values; latched holds each clock gate's enable from the low phase."""
        netlist = self.netlist
        values = {netlist.root(port): value for port, value in ports.items()}
        for name in self.flops:
            view = self.views[netlist.instances[name][0]]
            own, inverted = view.ff["state"]
            current = state.get(name)
            flop_values = {own: current, inverted: None if current is None else 1 - current}
            for pin in view.cell.outputs:
                values[netlist.net(name, pin)] = evaluate(view.functions[pin], flop_values)
        for name in self.macros:
            for pin in self.views[netlist.instances[name][0]].cell.outputs:
                for bit in netlist.instances[name][1].get(pin, []):
                    values[netlist.root(bit)] = None
        enables = {}
        for name in self.order:
            view = self.views[netlist.instances[name][0]]
            pins = self.inputs(values, name)
            if view.cell.clock_gate:
                enable = evaluate(("or", ("pin", "GATE"), ("pin", "SCE")), pins)
                enables[name] = enable
                if latched is not None:
                    enable = latched[name]
                values[netlist.net(name, "GCLK")] = evaluate(("and", ("pin", "CLK"), ("pin", "EN")), {"CLK": pins["CLK"], "EN": enable})
            else:
                for pin in view.cell.outputs:
                    values[netlist.net(name, pin)] = evaluate(view.functions[pin], pins)
        return values, enables

    def pulse(self, ports, state):
        """The state after one rising edge of clk with every other port held."""
        low, enables = self.evaluate(dict(ports, clk=0), state)
        high, _ = self.evaluate(dict(ports, clk=1), state, enables)
        after = {}
        for name in self.flops:
            view = self.views[self.netlist.instances[name][0]]
            pins = self.inputs(low, name)
            current = state.get(name)
            clock = sorted(pins_of(view.ff["clocked_on"]))[0]
            before, during = pins[clock], self.inputs(high, name)[clock]
            if view.ff["clocked_on"][0] == "not":
                before = None if before is None else 1 - before
                during = None if during is None else 1 - during
            following = evaluate(view.ff["next_state"], pins)
            if before == 0 and during == 1:
                value = following
            elif before is not None and before == during:
                value = current
            else:
                value = following if following == current else None
            clear = evaluate(view.ff["clear"], pins) if view.ff["clear"] is not None else 0
            preset = evaluate(view.ff["preset"], pins) if view.ff["preset"] is not None else 0
            if clear == 1:
                value = 0
            elif preset == 1:
                value = 1
            elif clear is None or preset is None:
                value = None
            after[name] = value
        return after


# Patterns

def prbs(seed, count):
    """PRBS23 (x^23 + x^18 + 1) from a non-zero seed."""
    register = seed & 0x7FFFFF or 1
    bits = []
    for _ in range(count):
        bit = ((register >> 22) ^ (register >> 17)) & 1
        register = ((register << 1) | bit) & 0x7FFFFF
        bits.append(bit)
    return bits


def packed(bits):
    return sum(bit << index for index, bit in enumerate(bits))


def literal(width, bits):
    return f"{width}'h{packed(bits):x}"


def reference(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


# Run

def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched flat gate-level Verilog")
    parser.add_argument("chains", help="chain file written by flow/scan_stitch.tcl")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "scan-shift"), help="build folder")
    parser.add_argument("--liberty", help="standard cell Liberty (default: the kit's slow corner)")
    parser.add_argument("--macro-liberty", action="append", help="SRAM Liberty (default: the kit's slow corner)")
    parser.add_argument("--make", default=os.environ.get("MAKE", "make"))
    parser.add_argument("--inputs-only", action="store_true",
                        help="read and check the netlist and chain file, and stop before the models and the simulation")
    return parser.parse_args()


def main():
    options = arguments()
    started = time.time()
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    liberty = options.liberty or f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    macro_liberty = options.macro_liberty or [
        f"{kit}/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
        f"{kit}/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
    ]
    failures = []
    try:
        if options.inputs_only:
            read_inputs(options, liberty, macro_liberty)
        else:
            failures = run(options, liberty, macro_liberty, os.path.abspath(options.out))
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        failures.append(f"{type(error).__name__}: {error}" if not isinstance(error, CheckError) else str(error))

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"run time: {time.time() - started:.0f} s")
    print(f"scan shift {'inputs' if options.inputs_only else 'simulation'}: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def read_inputs(options, liberty, macro_liberty):
    """Library, netlist and chains, with every flop but the spares on exactly one chain."""
    views = read_library(liberty, macro=False)
    for path in macro_liberty:
        views.update(read_library(path, macro=True))
    netlist = Netlist(options.netlist, {name: view.cell for name, view in views.items()})
    chains = read_chains(options.chains)
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CheckError(f"chain file: chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    flops = [name for name, (cell, _) in netlist.instances.items() if views[cell].ff]
    spares, others = spare_flops(netlist, flops)
    if spares:
        print(f"spare flops: {len(spares)}, held in reset, off the chains")
        flops = [name for name in flops if name not in spares]
    listed = set()
    for chain, links in sorted(chains.items()):
        links.sort()
        if [order for order, _, _ in links] != list(range(len(links))):
            raise CheckError(f"chain file: chain {chain} is not numbered 0 to {len(links) - 1}")
        for _, name, _ in links:
            if name in spares:
                raise CheckError(f"chain file: {name} on chain {chain} is a spare flop held in reset, which cannot shift")
            if name not in netlist.instances or not views[netlist.instances[name][0]].ff:
                raise CheckError(f"chain file: {name} on chain {chain} is no flop of the netlist")
            if name in listed:
                raise CheckError(f"chain file: {name} is listed twice")
            listed.add(name)
    missing = [name for name in flops if name not in listed]
    if missing:
        example = ([name for name in missing if name in others] or missing)[0]
        reason = f", which is no spare flop: {others[example]}" if example in others else ""
        raise CheckError(f"{len(missing)} flops of the netlist are on no chain, such as {example}{reason}")
    return views, netlist, chains, flops


def run(options, liberty, macro_liberty, out):
    os.makedirs(out, exist_ok=True)
    for stale in ("sim.log", "trace.txt"):
        if os.path.exists(os.path.join(out, stale)):
            os.remove(os.path.join(out, stale))

    failures = []
    views, netlist, chains, flops = read_inputs(options, liberty, macro_liberty)
    lengths = {chain: len(links) for chain, links in chains.items()}
    longest = max(lengths.values())

    # Delays and models
    annotations, muxes, flop_delays = timing(netlist, views, chains)
    used = {cell for cell, _ in netlist.instances.values()}
    netlist_widths = collections.defaultdict(dict)
    for cell, pins in netlist.instances.values():
        for pin, bits in pins.items():
            netlist_widths[cell][pin] = max(netlist_widths[cell].get(pin, 1), len(bits))
    timed = {netlist.instances[name][0] for name in annotations}
    write_models(os.path.join(out, "cells.v"), views, used, netlist_widths, flop_delays, timed)

    step = {}
    for group in (1, 2):
        step[group] = sum(rise for name, (rise, _, _) in annotations.items() if name.startswith(f"u_clk_delay_g{group}"))
    expected_offset = [0.0, step[1], step[1] + step[2]]
    print("timing: the stagger cells, the group multiplexers and the flops carry slow-corner (1.08 V, 125 C) Liberty"
          f" delays, at {INPUT_SLEW} ns input slew and the netlist's pin loads")
    for name, (rise, fall, load) in sorted(annotations.items()):
        print(f"  {name:28} rise {rise:.3f} ns, fall {fall:.3f} ns, load {1000 * load:.1f} fF")
    for cell, (rise, fall, load) in sorted(flop_delays.items()):
        print(f"  {cell + ' clock to Q':28} rise {rise:.3f} ns, fall {fall:.3f} ns, mean load {1000 * load:.1f} fF")
    print(f"  group edges expected at +{expected_offset[1]:.3f} ns (G1) and +{expected_offset[2]:.3f} ns (G2) after G0;"
          " every other cell, the clock gates included, switches without delay")
    print("  SRAMs: black boxes whose outputs stay unknown, as the macros are disabled in test mode")

    # Patterns: PRBS while loading, PRBS then 0011 while unloading
    load_cycles = longest + MARGIN
    unload_cycles = 2 * (longest + MARGIN)
    load_pattern, unload_pattern = {}, {}
    for chain in range(CHAIN_COUNT):
        load_pattern[chain] = prbs(0x1F3A5 + 7919 * chain, load_cycles)
        unload_pattern[chain] = prbs(0x6C0DE + 104729 * chain, longest + MARGIN) + [0, 0, 1, 1] * ((longest + MARGIN) // 4 + 1)
        unload_pattern[chain] = unload_pattern[chain][:unload_cycles]

    # Capture: the state after the load, one edge, every other input as the bench holds it
    state = {}
    for chain, links in chains.items():
        for order, name, _ in links:
            state[name] = load_pattern[chain][load_cycles - 1 - order]
    ports = {port: 0 for port in netlist.inputs}
    ports.update({"test_mode": 1, "scan_en": 0, "rst_n": 1, "s_axil_aresetn": 1})
    for port in ("test_mode", "scan_en", "rst_n", "s_axil_aresetn", "clk"):
        if port not in netlist.inputs:
            raise CheckError(f"netlist: no input port {port}")
    captured = Capture(netlist, views).pulse(ports, state)
    changed = sum(1 for name in flops if captured[name] is not None and captured[name] != state[name])
    unknown = sum(1 for name in flops if captured[name] is None)
    print(f"capture: {changed} of {len(flops)} flops change on the capture edge, {unknown} capture an unknown value"
          " (masked)")

    # Bench include
    group_mask = {}
    include = [
        "// Written by scripts/scan_shift_sim.py",
        f"// netlist {os.path.abspath(options.netlist)}",
        f"// chains {os.path.abspath(options.chains)}",
        "",
        f"localparam int CHAINS = {CHAIN_COUNT};",
        f"localparam int MAX_LENGTH = {longest};",
        f"localparam int LOAD_CYCLES = {load_cycles};",
        f"localparam int UNLOAD_CYCLES = {unload_cycles};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(lengths[chain]) for chain in range(CHAIN_COUNT)) + "};",
    ]

    def table(name, width, rows):
        include.append(f"localparam bit [{width - 1}:0] {name} [CHAINS] = '{{")
        include.extend(f"    {literal(width, row)}{',' if index < len(rows) - 1 else ''}" for index, row in enumerate(rows))
        include.append("};")

    table("LOAD_PATTERN", load_cycles, [load_pattern[chain] for chain in range(CHAIN_COUNT)])
    table("UNLOAD_PATTERN", unload_cycles, [unload_pattern[chain] for chain in range(CHAIN_COUNT)])
    capture_rows, known_rows = [], []
    for chain in range(CHAIN_COUNT):
        values = [captured[name] for _, name, _ in chains[chain]]
        capture_rows.append([value or 0 for value in values])
        known_rows.append([0 if value is None else 1 for value in values])
        for group in range(GROUP_COUNT):
            group_mask[group, chain] = [1 if flop_group == group else 0 for _, _, flop_group in chains[chain]]
    table("CAPTURE_VALUE", longest, capture_rows)
    table("CAPTURE_KNOWN", longest, known_rows)
    include.append(f"localparam bit [{longest - 1}:0] GROUP_MASK [{GROUP_COUNT}][CHAINS] = '{{")
    for group in range(GROUP_COUNT):
        rows = ", ".join(literal(longest, group_mask[group, chain]) for chain in range(CHAIN_COUNT))
        include.append(f"    '{{{rows}}}{',' if group < GROUP_COUNT - 1 else ''}")
    include.append("};")
    include.append("")
    include.append("wire [MAX_LENGTH-1:0] chain_state [CHAINS];")
    include.append(f"wire [{GROUP_COUNT - 1}:0] group_clock;")
    for chain in range(CHAIN_COUNT):
        for order, name, _ in chains[chain]:
            output = flop_output(views[netlist.instances[name][0]])
            include.append(f"assign chain_state[{chain}][{order}] = dut.{reference(name)}.{output};")
        if lengths[chain] < longest:
            include.append(f"assign chain_state[{chain}][MAX_LENGTH-1:{lengths[chain]}] = '0;")
    for group, name in sorted(muxes.items()):
        output = views[netlist.instances[name][0]].cell.outputs[0]
        include.append(f"assign group_clock[{group}] = dut.{reference(name)}.{output};")
    include.append("")
    for name, (rise, fall, _) in sorted(annotations.items()):
        include.append(f"defparam dut.{reference(name)}.RISE = {rise:.3f};")
        include.append(f"defparam dut.{reference(name)}.FALL = {fall:.3f};")
    with open(os.path.join(out, "scan_shift_chains.svh"), "w") as handle:
        handle.write("\n".join(include) + "\n")

    with open(os.path.join(out, "files.f"), "w") as handle:
        for path in (os.path.join(out, "cells.v"), CLOCK_GATE_MODEL, os.path.abspath(options.netlist), BENCH):
            handle.write(path + "\n")

    # Simulation
    make = [options.make, "--no-print-directory", "-C", ROOT, "-f", os.path.join(ROOT, "tools", "scan_sim.mk"),
            f"SCAN_SIM_DIR={out}"]
    version = subprocess.run(make + ["scan-sim-version"], capture_output=True, text=True)
    if version.returncode != 0 or not version.stdout.strip():
        raise CheckError(f"the simulator does not run: {(version.stdout + version.stderr).strip()[-300:]}")
    print(f"simulator: {version.stdout.strip().splitlines()[-1]}")
    simulated = time.time()
    result = subprocess.run(make + ["scan-sim-run"], capture_output=True, text=True)
    print(f"simulation: {time.time() - simulated:.0f} s wall clock, log {out}/sim.log")
    if result.returncode != 0:
        failures.append(f"the simulation failed (make exit {result.returncode}), see {out}/sim.log")

    failures += judge(out, chains, lengths, len(flops), expected_offset, load_cycles, unload_cycles, load_pattern,
                      unload_pattern, known_rows)
    return failures


# Results

def judge(out, chains, lengths, flop_count, expected_offset, load_cycles, unload_cycles, load_pattern,
          unload_pattern, known_rows):
    failures = []
    log_path = os.path.join(out, "sim.log")
    if not os.path.exists(log_path):
        return failures + ["no simulation log"]
    with open(log_path) as handle:
        log = handle.read().splitlines()
    chain_lines, edge_lines, totals, mismatches = {}, {}, None, []
    for line in log:
        words = line.split()
        if line.startswith("SCAN CHAIN "):
            fields = dict(zip(words[3::2], words[4::2]))
            chain_lines[int(words[2])] = {key: int(value) for key, value in fields.items()}
        elif line.startswith("SCAN EDGE "):
            fields = dict(zip(words[3::2], words[4::2]))
            edge_lines[int(words[2])] = {key: float(value) for key, value in fields.items()}
        elif line.startswith("SCAN TOTAL "):
            totals = {key: int(value) for key, value in zip(words[2::2], words[3::2])}
        elif line.startswith("SCAN MISMATCH "):
            mismatches.append(words[2:])
    verdicts = [line for line in log if line.startswith("SCAN BENCH ")]
    if verdicts != ["SCAN BENCH PASS"]:
        failures.append(f"the bench reports {verdicts[-1] if verdicts else 'no verdict'}")
    for words in mismatches[:10]:
        phase, cycle, chain, position = words[0], words[1], int(words[2]), int(words[3])
        name = chains[chain][position][1] if position < len(chains[chain]) else "beyond the chain"
        print(f"  mismatch: {phase} cycle {cycle}, chain {chain} position {position} ({name}): {' '.join(words[4:])}")

    # Streams at the ports: each must be the pattern shifted in, delayed by the chain length
    trace = collections.defaultdict(list)
    trace_path = os.path.join(out, "trace.txt")
    if os.path.exists(trace_path):
        with open(trace_path) as handle:
            for line in handle:
                words = line.split()
                if len(words) != 4:
                    return failures + [f"trace: cannot read {line.strip()!r}"]
                trace[words[0]].append((int(words[1]), words[2][::-1], words[3][::-1]))
    else:
        failures.append("no trace of the scan ports")
    for phase, cycles in (("load", load_cycles), ("unload", unload_cycles)):
        if [cycle for cycle, _, _ in trace[phase]] != list(range(cycles + 1)):
            failures.append(f"trace: the {phase} strobes are not cycles 0 to {cycles}")
    delays = {}
    for chain in range(CHAIN_COUNT):
        delays[chain] = {}
        for phase, pattern in (("load", load_pattern[chain]), ("unload", unload_pattern[chain])):
            stream = [outputs[chain] for _, _, outputs in trace[phase]]
            delays[chain][phase] = stream_delay(stream, pattern, phase == "load")

    # Chains
    print(f"{'chain':>5} {'length':>6} {'load delay':>10} {'unload delay':>12} {'flop checks':>11} {'failed':>6}"
          f" {'scan_out bits':>13} {'failed':>6} {'masked':>6}")
    for chain in range(CHAIN_COUNT):
        line = chain_lines.get(chain)
        if line is None:
            failures.append(f"chain {chain}: no result from the bench")
            continue
        masked = lengths[chain] - sum(known_rows[chain])
        load_delay, unload_delay = delays[chain]["load"], delays[chain]["unload"]
        print(f"{chain:5} {lengths[chain]:6} {str(load_delay):>10} {str(unload_delay):>12} {line['state_checks']:11}"
              f" {line['state_errors']:6} {line['out_checks']:13} {line['out_errors']:6} {masked:6}")
        if line["state_errors"] or line["out_errors"]:
            failures.append(f"chain {chain}: {line['state_errors']} flop values and {line['out_errors']} scan_out bits"
                            " differ from the pattern")
        if line["state_checks"] == 0 or line["out_checks"] == 0:
            failures.append(f"chain {chain}: nothing was checked")
        for phase, found in (("load", load_delay), ("unload", unload_delay)):
            if found != lengths[chain]:
                failures.append(f"chain {chain}: scan_out repeats the {phase} pattern {found} cycles late,"
                                f" the chain file lists {lengths[chain]} flops")

    # Edges
    if totals is None:
        failures.append("the bench reports no totals")
    else:
        print(f"shift edges observed: {totals['cycles']} cycles, {totals['missing']} group edges missing,"
              f" {totals['stray']} flops switching outside the group edges,"
              f" {totals['protocol']} scan_en changes too close to a clk edge")
        if totals["missing"] or totals["stray"]:
            failures.append(f"{totals['missing']} group edges missing and {totals['stray']} stray flop changes in shift")
        if totals["protocol"]:
            failures.append(f"the bench broke the test protocol {totals['protocol']} times")
        if totals["cycles"] != load_cycles + unload_cycles:
            failures.append(f"{totals['cycles']} shift cycles observed, {load_cycles + unload_cycles} applied")
    print(f"{'edge':>4} {'offset':>16} {'capture':>8} {'flops':>6} {'share':>6} {'other group':>11}"
          f" {'most in a cycle':>15} {'mean':>6}")
    for group in range(GROUP_COUNT):
        line = edge_lines.get(group)
        if line is None:
            failures.append(f"G{group}: no edge result from the bench")
            continue
        share = 100.0 * line["flops"] / flop_count
        mean = line["toggles_total"] / max(1, totals["cycles"] if totals else 1)
        offset = f"{line['offset_min']:+.3f}..{line['offset_max']:+.3f}"
        print(f"  G{group} {offset:>16} {line['capture_offset']:8.3f} {int(line['flops']):6} {share:5.1f}%"
              f" {int(line['foreign']):11} {int(line['toggles_max']):15} {mean:6.0f}")
        if share > EDGE_SHARE_LIMIT:
            failures.append(f"G{group}: {share:.1f}% of the scan flops switch on its edge, more than {EDGE_SHARE_LIMIT}%")
        if line["foreign"]:
            failures.append(f"G{group}: {int(line['foreign'])} flops of other groups switch on its edge")
        if line["capture_offset"] != 0.0:
            failures.append(f"G{group}: the capture edge is {line['capture_offset']:.3f} ns from G0's")
        if group and (abs(line["offset_min"] - expected_offset[group]) > 0.0015
                      or abs(line["offset_max"] - expected_offset[group]) > 0.0015):
            failures.append(f"G{group}: edges at +{line['offset_min']:.3f} to +{line['offset_max']:.3f} ns,"
                            f" the delay cells give +{expected_offset[group]:.3f} ns")
        if group and line["offset_min"] - edge_lines.get(group - 1, {}).get("offset_max", 0.0) < MINIMUM_SEPARATION:
            failures.append(f"G{group}: its edges are less than {MINIMUM_SEPARATION} ns after G{group - 1}'s")
    return failures


def stream_delay(stream, pattern, from_unknown):
    """The delay d at which stream[k] == pattern[k - d] for every later cycle, or None.

    While loading, the bits before d must still be unknown, since the flops start unknown.
    """
    found = []
    for delay in range(1, len(pattern) - MARGIN // 2):
        if from_unknown and any(bit != "x" for bit in stream[:delay]):
            break
        if all(stream[cycle] == str(pattern[cycle - delay]) for cycle in range(delay, len(pattern))):
            found.append(delay)
    return found[0] if len(found) == 1 else None


if __name__ == "__main__":
    sys.exit(main())

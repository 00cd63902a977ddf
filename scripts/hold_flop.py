#!/usr/bin/env python3
"""Spare flop for ADAPT_HOLD (CTRL[5]) in a metal-only change: which spare flop sits on a clock leaf that is open
in every core cycle that writes CTRL with byte strobe 0.

Every spare flop of the spare list is checked against the final layout. The layout gives the net on the flop's CLK
and the clock gate that drives it, traced back through buffers, inverters and delay cells, and the enable on that
gate's GATE pin, traced back through buffers and delay cells as the list writer does. The list and the layout must
agree on both, and on the flop's cell and place.

Exit 0 with a 'flop ... gate ... enable ... mux yes|no' line when a flop qualifies, 1 with a 'STOP ...' line when
none does, and 2 when an input cannot be read or the two inputs disagree.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import FLOP, FLOP_CLOCK_PIN, SPARE_NAME, read_def, spare_kind  # noqa: E402
from spare_list import COLUMNS, ENABLE_PIN, PASSING, RUN_REGISTER  # noqa: E402

NAME = "hold_flop"

# Clock gates whose enable is 1 in every core cycle that performs a CTRL write with byte strobe 0, keyed by the
# gate's instance in rtl/lite_slave.sv. Its clones in the layout are <gate>.u_cell or <gate>.u_cell_leaf<N>.
# That cycle has cmd_valid = 1, cmd_write = 1, cmd_addr[15:8] = 0 and word = 1, so register_write, ctrl_write and
# cmd_wstrb[0] are 1 and memory_read is 0. The value says whether D needs the spare mux2_1.
QUALIFYING = {
    # enable ctrl_write & cmd_wstrb[0]: 1 exactly in those cycles, so D takes cmd_wdata[5] directly.
    "u_lite.u_ctrl_gate": False,
    # enable done = (cmd_valid & ~memory_read) | (cap_wait & cap_rd_ack): 1 in every register access, reads too,
    # so D is the mux2_1 of cmd_wdata[5] and Q with the CTRL write strobe (the u_ctrl_gate enable) as select.
    "u_lite.u_core_response_gate": True,
    # enable core_control_next != core_control: with cmd_valid = 1 the cmd_valid bit's next value is
    # accept = ... & ~cmd_valid = 0, so the two differ in every such cycle. D needs the mux2_1 as above.
    "u_lite.u_core_control_gate": True,
}

# Clock gates that look close but do not qualify, with the reason
NOT_QUALIFYING = {
    # enable accept = req & handshake_armed & ~ack & ~cmd_valid & ~cap_wait & ~bus_rst_active: 1 in the cycle that
    # loads the command, before cmd_valid rises, and 0 in the cycle that performs it.
    "u_lite.u_command_gate": "enable accept is 0 in the cycle that performs the write",
}

# A gate enabled by CTRL.RUN stays open through functional operation and is closed while RUN is 0, so a write
# that sets RUN from 0 would be missed.
RUN = "RUN"
OTHER_REASON = "its enable is not 1 in every CTRL write"

GATE_CLONE = re.compile(r"^(.+)\.u_cell(_leaf\d+)?$")
CLOCK_GATE = "sg13g2_slgcp_1"
CLOCK_GATE_OUTPUT = "GCLK"
# Cells that pass the clock on, with their input; the enable passes only buffers and delay cells (PASSING)
CLOCK_PASSING = re.compile(r"^sg13g2_(buf_|inv_|dlygate)")
PASS_INPUT = "A"
# Output pins of the kit's standard cells
OUTPUTS = ("X", "Y", "Q", "Q_N", "Z", "GCLK", "L_HI", "L_LO")
CTRL_FLOP = re.compile(r"^u_lite\.ctrl\[\d+\]")
TRACE_LIMIT = 64
PLACE_TOLERANCE = 0.0005


class InputError(Exception):
    pass


def read_spares(path):
    """Flop rows of a spare list written by scripts/spare_list.py, checked against its closing count line."""
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    header = [number for number, line in enumerate(lines) if line.split() == list(COLUMNS)]
    if len(header) != 1:
        raise InputError(f"{path}: {len(header)} header lines, not 1")
    footers = [line for line in lines if line.startswith("# ") and "clusters" in line]
    summary = re.match(r"^# (\d+) clusters, (\d+) cells, (\d+) flops \((\d+) on RUN\), [\d.]+ um2$",
                       footers[-1] if footers else "")
    if not summary:
        raise InputError(f"{path}: no closing count line ('# N clusters, N cells, N flops (N on RUN), A um2')")
    cells, flops = 0, {}
    for number, line in enumerate(lines[header[0] + 1:], header[0] + 2):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != len(COLUMNS):
            raise InputError(f"{path} line {number}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        cells += 1
        if not SPARE_NAME.match(row["name"]):
            raise InputError(f"{path} line {number}: {row['name']} is no spare name")
        if spare_kind(row["name"])[1] != FLOP:
            continue
        try:
            row["x"], row["y"] = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            raise InputError(f"{path} line {number}: place {row['x_um']} {row['y_um']} is not a number")
        if row["clock_gate"] == "-" or row["enable"] == "-":
            raise InputError(f"{path} line {number}: {row['name']} has no clock gate or enable")
        if row["name"] in flops:
            raise InputError(f"{path} line {number}: {row['name']} is listed twice")
        flops[row["name"]] = row
    on_run = sum(row["enable"] == RUN for row in flops.values())
    counted = (cells, len(flops), on_run)
    declared = tuple(int(summary.group(index)) for index in (2, 3, 4))
    if counted != declared:
        raise InputError(f"{path}: {cells} cells, {len(flops)} flops and {on_run} on RUN listed, the count line "
                         f"gives {declared[0]}, {declared[1]} and {declared[2]}")
    if not flops:
        raise InputError(f"{path}: no spare flop")
    return flops


def driver(net, layout):
    """The one standard-cell output on a net, (None, port) for a net from a port, else None."""
    pins = layout.nets.get(net, ())
    outputs = [(instance, pin) for instance, pin in pins if instance != "PIN" and pin in OUTPUTS]
    if len(outputs) == 1:
        return outputs[0]
    ports = [pin for instance, pin in pins if instance == "PIN"]
    if not outputs and len(ports) == 1:
        return None, ports[0]
    return None


def clock_gate(flop, layout):
    """(CLK net, clock gate or None, cells passed, why no gate) of a flop in the layout."""
    net = first = layout.pin_nets.get((flop, FLOP_CLOCK_PIN))
    passed = []
    for _ in range(TRACE_LIMIT):
        if net is None:
            reason = f"{passed[-1]} has no input net" if passed else f"{FLOP_CLOCK_PIN} is on no net"
            return first, None, passed, reason
        found = driver(net, layout)
        if found is None or found[0] is None:
            return first, None, passed, f"{net} has no single cell driver"
        instance, pin = found
        master = layout.components.get(instance, ("",))[0]
        if master == CLOCK_GATE and pin == CLOCK_GATE_OUTPUT:
            return first, instance, passed, None
        if not CLOCK_PASSING.match(master):
            return first, None, passed, f"{net} is driven by {instance}/{pin} ({master or 'no placed cell'})"
        passed.append(instance)
        net = layout.pin_nets.get((instance, PASS_INPUT))
    return first, None, passed, f"more than {TRACE_LIMIT} cells before a clock gate"


def enable(gate, layout):
    """The enable of a clock gate as the spare list names it: RUN, port:NAME or the driving instance."""
    net = layout.pin_nets.get((gate, ENABLE_PIN))
    for _ in range(TRACE_LIMIT):
        found = driver(net, layout) if net is not None else None
        if found is None:
            return None
        instance, pin = found
        if instance is None:
            return f"port:{pin}"
        master = layout.components.get(instance, ("",))[0]
        if not PASSING.match(master):
            return RUN if RUN_REGISTER.match(instance) else instance
        net = layout.pin_nets.get((instance, PASS_INPUT))
    return None


def base_gate(gate):
    """The RTL clock gate of a clone: u_lite.u_ctrl_gate of u_lite.u_ctrl_gate.u_cell_leaf3."""
    match = GATE_CLONE.match(gate)
    return match.group(1) if match else gate


def verdict(gate, enable_name):
    """(qualifies, mux needed, reason) of a clock gate clone."""
    base = base_gate(gate)
    if enable_name == RUN:
        return False, None, "RUN-enabled leaf"
    if base in QUALIFYING:
        mux = QUALIFYING[base]
        return True, mux, "D through the spare mux2_1" if mux else "D from cmd_wdata[5]"
    return False, None, NOT_QUALIFYING.get(base, OTHER_REASON)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--spares", required=True, help="spare list written by scripts/spare_list.py")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout of the same release")
    args = parser.parse_args()

    try:
        listed = read_spares(args.spares)
        layout = read_def(args.def_file, {}, all_nets=True)
    except (OSError, ValueError, IndexError, InputError) as error:
        print(f"{NAME}: cannot read the inputs: {error}", file=sys.stderr)
        return 2

    placed = {name for name in layout.spares if spare_kind(name)[1] == FLOP}
    ctrl = [(x, y) for name, (_, x, y, _) in layout.components.items() if CTRL_FLOP.match(name)]
    problems = [f"{name} is a spare flop of the layout and not in the list" for name in sorted(placed - set(listed))]
    problems += [f"{name} is in the list and no spare flop of the layout" for name in sorted(set(listed) - placed)]
    if not ctrl:
        problems.append("the layout has no CTRL register flop u_lite.ctrl[N]")

    rows = []
    for name in sorted(set(listed) & placed):
        row = listed[name]
        master, x, y, _ = layout.components[name]
        if master != row["cell"] or abs(x - row["x"]) > PLACE_TOLERANCE or abs(y - row["y"]) > PLACE_TOLERANCE:
            problems.append(f"{name}: the list has {row['cell']} at ({row['x_um']}, {row['y_um']}), the layout "
                            f"{master} at ({x:.3f}, {y:.3f})")
        net, gate, passed, reason = clock_gate(name, layout)
        if gate is None:
            problems.append(f"{name}: the list has clock gate {row['clock_gate']}, in the layout {reason}")
            continue
        if gate != row["clock_gate"]:
            problems.append(f"{name}: the list has clock gate {row['clock_gate']}, the layout {gate} "
                            f"(CLK on {net})")
            continue
        traced = enable(gate, layout)
        if traced != row["enable"]:
            problems.append(f"{name}: the list has enable {row['enable']} for {gate}, the layout "
                            f"{traced or 'no traceable driver'}")
            continue
        distance = min(abs(x - other_x) + abs(y - other_y) for other_x, other_y in ctrl) if ctrl else 0.0
        qualifies, mux, reason = verdict(gate, row["enable"])
        clock = net + "".join(f" <- {instance}" for instance in passed)
        rows.append((name, row["cluster"], clock, gate, row["enable"], f"{distance:.2f}",
                     ("qualifies, " if qualifies else "no, ") + reason, qualifies, mux, distance))
    if problems:
        for problem in problems:
            print(f"{NAME}: {problem}", file=sys.stderr)
        print(f"{NAME}: the spare list and the layout disagree in {len(problems)} places", file=sys.stderr)
        return 2

    titles = ("flop", "cluster", "clk_net", "clock_gate", "enable", "ctrl_um", "verdict")
    widths = [max(len(row[column]) for row in rows + [titles]) for column in range(len(titles))]
    for row in [titles] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(row[:len(titles)], widths)).rstrip())

    chosen = [row for row in rows if row[7]]
    if not chosen:
        on_run = sum(row[4] == RUN for row in rows)
        print(f"STOP no spare flop sits on a qualifying leaf: {len(rows)} spare flops, {on_run} on RUN-enabled "
              f"leaves, {len(rows) - on_run} on other gates, none of {', '.join(sorted(QUALIFYING))}")
        return 1
    # The u_ctrl_gate clone first, then the nearest to the CTRL flops
    best = min(chosen, key=lambda row: (QUALIFYING[base_gate(row[3])], row[9], row[0]))
    print(f"flop {best[0]} gate {best[3]} enable {best[4]} mux {'yes' if best[8] else 'no'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Spare cell list of the hand-off: every spare of a final layout, and each flop's clock gate, enable and tie."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan import CheckError, read_chains  # noqa: E402
from check_spares import (CLUSTER, FLOP, FLOP_LOW_PINS, clock_gate_of, default_lefs, group_clusters,  # noqa: E402
                          read_def, read_lefs, spare_kind)

COLUMNS = ("name", "cell", "x_um", "y_um", "orient", "cluster", "clock_gate", "enable", "tie", "group", "chain",
           "order")

# The enable of a clock gate is traced back through buffers and delay cells to the register or gate
# that drives it. The RUN bit keeps the datapath gates open through functional operation.
PASSING = re.compile(r"^sg13g2_(buf_|dlygate)")
RUN_REGISTER = re.compile(r"^u_lite\.ctrl\[0\](\$|$)")
ENABLE_PIN = "GATE"
TRACE_LIMIT = 64


def driver_of(net, layout, cells):
    """The instance and pin that drive a net, or the port that does."""
    for instance, pin in layout.nets.get(net, ()):
        if instance == "PIN":
            continue
        macro = cells.get(layout.components.get(instance, ("",))[0])
        if macro is not None and macro.pins.get(pin) == "OUTPUT":
            return instance, pin
    ports = [pin for instance, pin in layout.nets.get(net, ()) if instance == "PIN"]
    return (None, ports[0]) if ports else (None, None)


def enable_of(gate, layout, cells):
    net = layout.pin_nets.get((gate, ENABLE_PIN))
    for _ in range(TRACE_LIMIT):
        if net is None:
            return None
        instance, pin = driver_of(net, layout, cells)
        if instance is None:
            return f"port:{pin}" if pin else None
        master = layout.components[instance][0]
        if not PASSING.match(master):
            return "RUN" if RUN_REGISTER.match(instance) else instance
        inputs = [name for name, direction in cells[master].pins.items() if direction == "INPUT"]
        net = layout.pin_nets.get((instance, inputs[0])) if len(inputs) == 1 else None
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", help="chain file of the same layout, for spare flops on a chain")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEFs (default: the kit's)")
    args = parser.parse_args()

    try:
        cells = read_lefs(args.lef or default_lefs())
        layout = read_def(args.def_file, cells, all_nets=True)
        chains = read_chains(args.chains) if args.chains else {}
    except (OSError, ValueError, CheckError) as error:
        print(f"spare_list: cannot read the inputs: {error}", file=sys.stderr)
        return 1
    missing = sorted(master for master in layout.masters if master not in cells)
    if missing:
        print(f"spare_list: no LEF for {' '.join(missing[:5])}", file=sys.stderr)
        return 1
    if not layout.spares:
        print(f"spare_list: no spare cells in {args.def_file}", file=sys.stderr)
        return 1

    places = {}
    for chain, entries in chains.items():
        for order, instance, group in entries:
            places[instance] = (f"G{group}", chain, order)

    clusters, _, _ = group_clusters(layout, cells)
    cluster_of = {name: cluster for cluster in clusters.values() for name in cluster.members}
    errors = [f"{name} is in no cluster" for name in sorted(layout.spares - set(cluster_of))]

    rows = []
    area = 0.0
    flops = 0
    on_run = 0
    for name in sorted(layout.spares):
        if name not in cluster_of:
            continue
        cluster = cluster_of[name]
        master, x, y, orient = layout.components[name]
        area += cells[master].width * cells[master].height
        _, kind, index = spare_kind(name)
        gate, enable, tie, group, chain, order = "-", "-", "-", "-", "-", "-"
        if kind == FLOP:
            flops += 1
            net, driver = clock_gate_of(name, layout)
            if driver is None:
                errors.append(f"{name}: its clock {net or '(no net)'} is not driven by a clock gate")
            else:
                gate = driver
                enable = enable_of(driver, layout, cells)
                if enable is None:
                    errors.append(f"{name}: the enable of its clock gate {driver} has no driver")
                on_run += enable == "RUN"
            tied = {layout.pin_nets.get((name, pin)) for pin in FLOP_LOW_PINS}
            if tied != {cluster.low_net} or cluster.low_net is None:
                errors.append(f"{name}: {', '.join(FLOP_LOW_PINS)} are not all on the tielo net of "
                              f"{cluster.tie_low}")
            tie = cluster.tie_low
            group, chain, order = places.get(name, ("-", "-", "-"))
        position = list(CLUSTER).index(kind) if kind in CLUSTER else len(CLUSTER)
        key = (cluster.label, position, index)
        rows.append((key, (name, master, f"{x:.3f}", f"{y:.3f}", orient, cluster.label, gate, enable, tie,
                           group, chain, order)))
    if errors:
        for error in errors:
            print(f"spare_list: {error}", file=sys.stderr)
        return 1

    rows = [row for _, row in sorted(rows)]
    widths = [max(len(str(row[column])) for row in rows + [COLUMNS]) for column in range(len(COLUMNS))]
    sources = os.path.basename(args.def_file)
    if args.chains:
        sources += f" and {os.path.basename(args.chains)}"
    print(f"# generated by scripts/spare_list.py from {sources}")
    for row in [COLUMNS] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print(f"# {len(clusters)} clusters, {len(rows)} cells, {flops} flops ({on_run} on RUN), {area:.2f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())

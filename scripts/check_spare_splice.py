#!/usr/bin/env python3
"""Release 1.3 against release 1.2, cell by cell: spare cells, hold pads and chain splices are all that differ."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan import CheckError, Netlist, read_liberty  # noqa: E402

NAME = "spare_splice"
SPARE = re.compile(r"^spare_x\d\d_y\d\d_")
PAD = re.compile(r"^spare_hold_\d+$")
TIES = ("sg13g2_tielo", "sg13g2_tiehi")


def driver(netlist, net):
    """The driver of a net behind the stage's hold pads: (instance or 'port', pin or port), or the net."""
    for _ in range(64):
        if net is None or net.startswith("1'b"):
            return (None, net)
        source = netlist.driver.get(net)
        if source is None:
            return (None, net)
        instance, pin = source
        if instance == "port" or not PAD.match(instance):
            return source
        net = netlist.net(instance, netlist.cell(instance).inputs[0])
    raise CheckError(f"hold pads without end at {net}")


def input_driver(netlist, instance, pin):
    bits = netlist.instances[instance][1].get(pin, [])
    if len(bits) != 1:
        return (None, tuple(bits))
    return driver(netlist, netlist.root(bits[0]))


def final_loads(netlist, net):
    """Loads of a net, through the stage's hold pads."""
    loads = []
    for instance, pin in netlist.loads.get(net, []):
        if instance != "port" and PAD.match(instance):
            output = netlist.cell(instance).outputs[0]
            loads += final_loads(netlist, netlist.net(instance, output))
        else:
            loads.append((instance, pin))
    return loads


def default_liberty():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    return [f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
            f"{kit}/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
            f"{kit}/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="release 1.2's final netlist")
    parser.add_argument("final", help="release 1.3's final netlist")
    parser.add_argument("--liberty", nargs="+", help="Liberty files (default: the kit's slow corner)")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty or default_liberty())
        start = Netlist(args.start, cells)
        final = Netlist(args.final, cells)
    except (OSError, CheckError) as error:
        print(f"FAIL {NAME}: cannot read the inputs: {error}")
        return 1

    faults = []
    pins = 0
    splices = 0

    # Every cell of the start, with its inputs from the same drivers, or its scan data from a
    # string of spare flops that begins where the start's did
    for name, (cell, connections) in start.instances.items():
        if name not in final.instances:
            faults.append(f"{name} is gone")
            continue
        if final.instances[name][0] != cell:
            faults.append(f"{name} is a {final.instances[name][0]}, was a {cell}")
            continue
        for pin in start.cell(name).inputs:
            pins += 1
            before = input_driver(start, name, pin)
            after = input_driver(final, name, pin)
            if before == after:
                continue
            hops = 0
            while pin == "SCD" and after[0] and SPARE.match(after[0]) and after[1] == "Q" and hops < 64:
                after = input_driver(final, after[0], "SCD")
                hops += 1
            if hops and after == before:
                splices += 1
            else:
                faults.append(f"{name}/{pin} is driven from {after}, was {before}")

    # Output ports from the same drivers
    for port in sorted(start.outputs):
        if driver(start, start.root(port)) != driver(final, final.root(port)):
            faults.append(f"output {port} has another driver")

    # New cells: spares and pads only. Spare gates drive nothing, ties only spare cells, and a spare
    # flop only scan data pins.
    spares = pads = flops = 0
    for name, (cell, connections) in final.instances.items():
        if name in start.instances:
            continue
        if PAD.match(name):
            pads += 1
            continue
        if not SPARE.match(name):
            faults.append(f"{name} ({cell}) is new and neither a spare nor a hold pad")
            continue
        spares += 1
        view = final.cell(name)
        for output in view.outputs:
            net = final.net(name, output)
            loads = final_loads(final, net) if net else []
            if cell in TIES:
                wrong = [load for load in loads if not SPARE.match(load[0])]
            elif view.flop:
                flops += 1
                wrong = [load for load in loads if load[1] != "SCD"]
            else:
                wrong = loads
            if wrong:
                faults.append(f"{name}/{output} drives {wrong[0][0]}/{wrong[0][1]}")

    print(f"{NAME}: {len(start.instances)} cells of the start, {pins} input pins compared")
    print(f"{NAME}: {spares} spare cells ({flops} flops), {pads} hold pads, {splices} scan data pins behind spare flops")
    for fault in faults[:10]:
        print(f"  {fault}")
    if faults:
        print(f"FAIL {NAME}: {len(faults)} differences that are no spare, pad or chain splice")
        return 1
    if spares == 0:
        print(f"FAIL {NAME}: no spare cells")
        return 1
    print(f"PASS {NAME}: every cell of the start keeps its cell and its drivers, apart from {splices} chain splices")
    return 0


if __name__ == "__main__":
    sys.exit(main())

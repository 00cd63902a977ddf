#!/usr/bin/env python3
"""Spare clusters for a final layout: where each goes, the free sites of each cell, and each flop's clock leaf."""

import argparse
import bisect
import glob
import math
import os
import re
import sys

SQUARE = 160.0
MIN_COVER = 0.05
REACH = 160.0
# Anchors of the reach rule stand this much closer, since a cluster's gates
# spread a few rows and sites around its anchor
REACH_MARGIN = 12.0

CLUSTER = ["sg13g2_buf_4", "sg13g2_mux2_1", "sg13g2_xor2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1",
           "sg13g2_nand2_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_nor2_1", "sg13g2_inv_2",
           "sg13g2_inv_2", "sg13g2_tielo", "sg13g2_tiehi"]
FLOP = "sg13g2_sdfrbpq_1"
TIES = ("sg13g2_tielo", "sg13g2_tiehi")

# Clock leaves: a spare flop joins a leaf whose gate lies within FLOP_REACH of
# it, that keeps to the leaf size and load, and whose flops have slack enough
# that the later edge of a heavier leaf cannot take them below the targets.
FLOP_REACH = 18.0
ANCHOR_SHIFT = 30.0
LEAF_SIZE = 8
LEAF_LOAD = 29.0
WIRE_CAP = 0.145
LEAF_SETUP = 0.65
LEAF_HOLD = 0.12

# A cluster's flop takes a leaf whose gate is within NEAR_LEAF of the
# cluster's centre, or else a leaf with a site within FLOP_REACH of its gate
# and CENTRE_REACH of the centre
NEAR_LEAF = 20.0
CENTRE_REACH = 79.0

# Among leaves of one enable class, the flop takes the one whose extra sink
# adds least to the registers' summed clock arrival, so that the mean from
# which sign-off's port budgets count moves least (design review, finding
# 28). One more sink delays the leaf's flops by about LEAF_DELAY ns for each
# fF it adds to the leaf: the slope of the spare flops' arrival over their
# leaves' added load in capture mode at the slow corner, fitted on release
# 1.4's first layout (run 18f, 102 leaves, 3.4 ps residual). The data are in
# runs/r18f_leaf_shifts.txt, and scripts/fit_leaf_delay.py redoes the fit.
LEAF_DELAY = 0.00435
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PASSING = re.compile(r"^sg13g2_(buf_|dlygate)")
RUN_REGISTER = "u_lite.ctrl[0]"

# Scan: groups within their shares after the spares, chains within a spread,
# scan enable nets within the fanout limit
SHARES = (31.7, 35.0)
CHAIN_SPREAD = 12
FANOUT = 8

PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
FILL = re.compile(r"^sg13g2_fill_\d+$")


def fail(message):
    print(f"spare_plan: {message}", file=sys.stderr)
    sys.exit(1)


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    return [os.path.join(platform, "sg13g2_stdcell.lef")] + sorted(glob.glob(os.path.join(sram, "*.lef")))


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        self.units = None
        self.die = None
        self.rows = {}
        self.cells = {}
        self.nets = {}
        with open(path) as handle:
            lines = iter(handle)
            for line in lines:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    self.die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
                elif line.startswith("ROW "):
                    fields = line.split()
                    self.rows[int(fields[4])] = (int(fields[3]), int(fields[7]), int(fields[11]), fields[5])
                elif line.startswith("COMPONENTS "):
                    self.read_components(lines)
                elif line.startswith("NETS "):
                    self.read_nets(lines)
        if self.units is None or self.die is None or not self.rows or not self.cells or not self.nets:
            fail(f"{path}: no units, die area, rows, placed components or nets")

    def read_components(self, lines):
        pending = ""
        for entry in lines:
            if entry.startswith("END COMPONENTS"):
                return
            pending += " " + entry.strip()
            if not pending.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                             pending)
            if match:
                name, master, x, y, orient = match.groups()
                self.cells[unescape(name)] = (master, int(x), int(y), orient)
            pending = ""

    def read_nets(self, lines):
        name = None
        pins = []
        for entry in lines:
            if entry.startswith("END NETS"):
                break
            text = entry.strip()
            if text.startswith("- "):
                if name is not None:
                    self.nets[name] = pins
                name = unescape(text.split()[1])
                pins = []
                reading = True
            elif not text.startswith("("):
                reading = False
            if name is not None and reading:
                head = text.split(" + ")[0] if text.startswith("- ") else text
                pins.extend((unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                            if inst != "PIN")
                if " + " in text or text.endswith(";"):
                    reading = False
        if name is not None:
            self.nets[name] = pins


class Sites:
    """Runs of fillers in each row, where new cells can go without moving anything."""

    def __init__(self, layout, sizes):
        self.layout = layout
        self.site = None
        self.fills = {}
        self.taken = {}
        for name, (master, x, y, orient) in layout.cells.items():
            if FILL.match(master):
                width = round(sizes[master][0] * layout.units)
                self.fills.setdefault(y, []).append((x, width, name))
        for y in self.fills:
            self.fills[y].sort()
        self.row_ys = sorted(self.fills)
        self.height = round(sizes["sg13g2_nand2_1"][1] * layout.units)
        self.runs = {y: self.make_runs(y) for y in self.row_ys}

    def make_runs(self, y):
        runs = []
        for x, width, name in self.fills[y]:
            if runs and runs[-1][1] == x:
                runs[-1][1] = x + width
            else:
                runs.append([x, x + width])
        return runs

    def find(self, width, target_x, target_y, rows=16):
        """The free spot nearest a centre point, as (cost, row y, left)."""
        best = None
        centre = target_y - self.height / 2
        start = bisect.bisect_left(self.row_ys, centre)
        candidates = self.row_ys[max(0, start - rows):start + rows]
        for y in sorted(candidates, key=lambda row: abs(row - centre)):
            row_cost = abs(y - centre)
            if best is not None and row_cost >= best[0]:
                break
            runs = self.runs[y]
            origin = self.layout.rows[y][0]
            step = self.layout.rows[y][2]
            index = bisect.bisect_left(runs, [target_x, target_x])
            for order in (range(index - 1, -1, -1), range(index, len(runs))):
                for position in order:
                    start_x, end_x = runs[position]
                    if end_x - start_x < width:
                        continue
                    left = origin + round((target_x - width / 2 - origin) / step) * step
                    left = max(start_x, min(left, end_x - width))
                    cost = abs(left + width / 2 - target_x) + row_cost
                    gap = min(abs(start_x - target_x), abs(end_x - target_x))
                    if best is None or cost < best[0]:
                        best = (cost, y, left)
                    if best is not None and gap + row_cost > best[0]:
                        break
        return best

    def take(self, y, left, width):
        kept = []
        removed = []
        for fill in self.fills[y]:
            x, fill_width, name = fill
            if x < left + width and x + fill_width > left:
                removed.append(name)
                self.taken[name] = fill
            else:
                kept.append(fill)
        self.fills[y] = kept
        self.runs[y] = self.make_runs(y)
        return removed

    def give_back(self, y, names):
        self.fills[y] = sorted(self.fills[y] + [self.taken.pop(name) for name in names])
        self.runs[y] = self.make_runs(y)


def read_leaves(path):
    leaves = {}
    flop_clock = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"# spare flop clock pin ([\d.]+) fF", line)
            if match:
                flop_clock = float(match.group(1))
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 14:
                fail(f"{path}: cannot read '{line.strip()}'")
            gate, x, y, net, loads, load, pins, xmin, ymin, xmax, ymax, setup, hold, first = fields
            leaves[gate] = {"x": float(x), "y": float(y), "loads": int(loads), "load": float(load), "pins": float(pins),
                            "box": [float(xmin), float(ymin), float(xmax), float(ymax)],
                            "setup": float(setup) if setup != "INF" else math.inf,
                            "hold": float(hold) if hold != "INF" else math.inf, "first": first}
    if flop_clock is None or not leaves:
        fail(f"{path}: no leaves or no clock pin capacitance")
    return leaves, flop_clock


def read_arrivals(path):
    arrivals = {}
    mean = registers = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"# mean ([\d.]+) ns over (\d+) registers", line)
            if match:
                mean, registers = float(match.group(1)), int(match.group(2))
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                fail(f"{path}: cannot read '{line.strip()}'")
            arrivals[fields[0]] = float(fields[1])
    if mean is None or not arrivals:
        fail(f"{path}: no leaves or no mean arrival")
    return arrivals, mean, registers


def read_chains(path):
    chains = {}
    groups = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, order, name, group = line.split()
            chains.setdefault(chain, []).append(name)
            groups[name] = group
    if not chains:
        fail(f"{path}: no chains")
    return chains, groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--leaves", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--arrivals", required=True, help="each leaf's clock arrival and the registers' mean")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEFs (default: the platform's and the kit's)")
    args = parser.parse_args()

    sizes = read_sizes(args.lef or default_lefs())
    layout = Layout(args.def_file)
    leaves, flop_clock = read_leaves(args.leaves)
    arrivals, mean_arrival, registers = read_arrivals(args.arrivals)
    chains, groups = read_chains(args.chains)
    units = layout.units
    sites = Sites(layout, sizes)

    def centre(name):
        master, x, y, orient = layout.cells[name]
        width, height = sizes[master]
        return x / units + width / 2, y / units + height / 2

    # Functional cells and the row area of each square
    cells = []
    for name, (master, x, y, orient) in layout.cells.items():
        if master not in sizes:
            fail(f"no LEF size for {master}")
        if master.startswith("RM_") or PHYSICAL.match(master) or name.startswith("spare_"):
            continue
        width, height = sizes[master]
        cx, cy = centre(name)
        cells.append((cx, cy, width * height))

    row_area = {}
    for y, (x, count, step, orient) in layout.rows.items():
        left, right = x / units, (x + count * step) / units
        for column in range(int(left // SQUARE), int(right // SQUARE) + 1):
            overlap = min(right, (column + 1) * SQUARE) - max(left, column * SQUARE)
            if overlap > 0:
                key = (column, int(y / units // SQUARE))
                row_area[key] = row_area.get(key, 0.0) + overlap * sites.height / units

    by_square = {}
    for cell in cells:
        by_square.setdefault((int(cell[0] // SQUARE), int(cell[1] // SQUARE)), []).append(cell)

    anchors = []
    for key in sorted(by_square, key=lambda item: (item[1], item[0])):
        members = by_square[key]
        area = sum(cell[2] for cell in members)
        if row_area.get(key, 0.0) <= 0 or area / row_area[key] < MIN_COVER:
            continue
        x = sum(cell[0] * cell[2] for cell in members) / area
        y = sum(cell[1] * cell[2] for cell in members) / area
        anchors.append((x, y, "square", area / row_area[key]))

    # Scan state: chain lengths, group counts, scan enable nets and their loads
    lengths = {chain: len(names) for chain, names in chains.items()}
    group_count = {}
    for name, group in groups.items():
        group_count[group] = group_count.get(group, 0) + 1
    sce_net = {}
    sce_loads = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            if pin == "SCE":
                sce_net[inst] = net
                sce_loads[net] = len(pins) - 1
    sce_flops = sorted((centre(name) + (name,) for name in sce_net
                        if layout.cells.get(name, ("",))[0].startswith("sg13g2_sdf")), key=lambda item: item[0])
    flop_xs = [item[0] for item in sce_flops]
    positions = {name: centre(name) for names in chains.values() for name in names}

    used_leaves = set()
    clusters = []
    counts = {}

    def leaf_load(leaf, x, y):
        box = leaf["box"]
        span = max(box[2], x) - min(box[0], x) + max(box[3], y) - min(box[1], y)
        return leaf["pins"] + flop_clock + span * WIRE_CAP

    def nearest_sce(x, y):
        best = None
        start = bisect.bisect_left(flop_xs, x)
        for order in (range(start - 1, -1, -1), range(start, len(sce_flops))):
            for index in order:
                fx, fy, name = sce_flops[index]
                if best is not None and abs(fx - x) > best[0]:
                    break
                net = sce_net[name]
                if sce_loads[net] + 1 > FANOUT:
                    continue
                distance = abs(fx - x) + abs(fy - y)
                if best is None or distance < best[0]:
                    best = (distance, name)
        if best is None:
            fail("no scan enable net with room for one more load")
        return best[1]

    def splice(group, x, y):
        shortest = min(lengths.values())
        best = None
        for chain, names in chains.items():
            if lengths[chain] + 1 - shortest > CHAIN_SPREAD:
                continue
            for index in range(len(names) - 1):
                before, after = names[index], names[index + 1]
                if groups[before] != group or groups[after] != group:
                    continue
                (bx, by), (ax, ay) = positions[before], positions[after]
                cost = abs(bx - x) + abs(by - y) + abs(ax - x) + abs(ay - y) - abs(ax - bx) - abs(ay - by)
                if best is None or cost < best[0]:
                    best = (cost, chain, index)
        if best is None:
            fail(f"no chain section of group {group} with room")
        return best

    def group_allowed(group, flops_after):
        total = sum(group_count.values()) + flops_after
        share = 100.0 * (group_count[group] + 1) / total
        return share <= SHARES[1] - 0.2

    def place(master, x, y):
        width = round(sizes[master][0] * units)
        spot = sites.find(width, x * units, y * units)
        if spot is None:
            fail(f"no free sites for {master} near {x:.1f} {y:.1f}")
        cost, row_y, left = spot
        return row_y, left, width

    def add_cluster(x, y, kind, cover):
        square = (int(x // SQUARE), int(y // SQUARE))
        prefix = f"spare_x{square[0]:02d}_y{square[1]:02d}"
        index = counts.get(square, 0)
        counts[square] = index + 1
        cluster = {"prefix": prefix, "index": index, "x": x, "y": y, "kind": kind, "cover": cover,
                   "cells": [], "flop": None}

        # The flop's leaf: the nearest that qualifies, the anchor moving towards
        # its gate as far as needed and no further than ANCHOR_SHIFT
        choices = []
        for gate, leaf in leaves.items():
            distance = abs(leaf["x"] - x) + abs(leaf["y"] - y)
            if gate in used_leaves or distance > FLOP_REACH + ANCHOR_SHIFT:
                continue
            if leaf["loads"] + 1 > LEAF_SIZE or leaf["setup"] < LEAF_SETUP or leaf["hold"] < LEAF_HOLD:
                continue
            if leaf["first"] not in groups or leaf_load(leaf, leaf["x"], leaf["y"]) > LEAF_LOAD:
                continue
            choices.append((distance, gate))
        for distance, gate in sorted(choices):
            leaf = leaves[gate]
            group = groups[leaf["first"]]
            if not group_allowed(group, 1 + sum(1 for other in clusters if other["flop"])):
                continue
            row_y, left, width = place(FLOP, leaf["x"], leaf["y"])
            fx = (left + width / 2) / units
            fy = (row_y + sites.height / 2) / units
            if abs(fx - leaf["x"]) + abs(fy - leaf["y"]) > FLOP_REACH or leaf_load(leaf, fx, fy) > LEAF_LOAD:
                continue
            if distance > FLOP_REACH:
                shift = (distance - FLOP_REACH) / distance
                x += (leaf["x"] - x) * shift
                y += (leaf["y"] - y) * shift
                cluster["x"], cluster["y"] = x, y
            fills = sites.take(row_y, left, width)
            cost, chain, position = splice(group, fx, fy)
            before = chains[chain][position]
            after = chains[chain][position + 1]
            name = f"{prefix}_sdfrbpq_1_{index}"
            chains[chain].insert(position + 1, name)
            groups[name] = group
            positions[name] = (fx, fy)
            lengths[chain] += 1
            group_count[group] += 1
            enable = nearest_sce(fx, fy)
            sce_loads[sce_net[enable]] += 1
            used_leaves.add(gate)
            cluster["flop"] = {"name": name, "gate": gate, "enable": enable, "before": before, "after": after,
                               "chain": chain, "group": group, "load": leaf_load(leaf, fx, fy)}
            cluster["cells"].append((name, FLOP, row_y, left, fills))
            break

        kinds = {}
        for master in CLUSTER:
            short = master[len("sg13g2_"):]
            number = index * CLUSTER.count(master) + kinds.get(master, 0)
            kinds[master] = kinds.get(master, 0) + 1
            row_y, left, width = place(master, x, y)
            fills = sites.take(row_y, left, width)
            cluster["cells"].append((f"{prefix}_{short}_{number}", master, row_y, left, fills))
        clusters.append(cluster)

    for x, y, kind, cover in anchors:
        add_cluster(x, y, kind, cover)
    square_clusters = len(clusters)

    # Reach: cells still farther than the reach from every spare gate get a
    # cluster at the centroid of the densest group of them, until none is left
    def gate_points():
        points = {}
        for cluster in clusters:
            for name, master, row_y, left, fills in cluster["cells"]:
                if master == FLOP or master in TIES:
                    continue
                width = sizes[master][0]
                point = (left / units + width / 2, row_y / units + sites.height / units / 2)
                points.setdefault((int(point[0] // SQUARE), int(point[1] // SQUARE)), []).append(point)
        return points

    def out_of_reach(points, limit):
        left = []
        for cell in cells:
            column, line = int(cell[0] // SQUARE), int(cell[1] // SQUARE)
            near = False
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for point in points.get((column + dx, line + dy), []):
                        if abs(point[0] - cell[0]) + abs(point[1] - cell[1]) <= limit:
                            near = True
                            break
                    if near:
                        break
                if near:
                    break
            if not near:
                left.append(cell)
        return left

    while True:
        left = out_of_reach(gate_points(), REACH - REACH_MARGIN)
        if not left:
            break
        limit = (REACH - REACH_MARGIN) / 2
        best = max(left, key=lambda cell: sum(1 for other in left
                                              if abs(other[0] - cell[0]) + abs(other[1] - cell[1]) <= limit))
        group = [other for other in left if abs(other[0] - best[0]) + abs(other[1] - best[1]) <= limit]
        area = sum(cell[2] for cell in group)
        add_cluster(sum(cell[0] * cell[2] for cell in group) / area,
                    sum(cell[1] * cell[2] for cell in group) / area, "reach", 0.0)

    # Flops. The clusters and their gates stand where the chained plan put
    # them; its flops give their sites back, and each cluster then takes a leaf
    # of its own with a free slot, one that stays enabled while RUN is set
    # where there is a choice, and a far leaf only where no leaf is near.
    # A far flop also takes a RUN leaf in reach before another one. Within
    # each enable class, the leaf that adds least to the mean clock arrival
    # comes first.
    for cluster in clusters:
        if cluster["flop"]:
            name, master, row_y, left, fills = cluster["cells"].pop(0)
            sites.give_back(row_y, fills)
            cluster["flop"] = None
        points = [(left / units + sizes[master][0] / 2, row_y / units + sites.height / units / 2)
                  for name, master, row_y, left, fills in cluster["cells"]]
        cluster["centre"] = (sum(point[0] for point in points) / len(points),
                             sum(point[1] for point in points) / len(points))

    drivers = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            if pin in OUTPUTS:
                drivers[net] = inst
    pin_net = {pin: net for net, pins in layout.nets.items() for pin in pins}

    def enable_of(gate):
        net = pin_net.get((gate, "GATE"))
        seen = 0
        while net in drivers and seen < 64:
            source = drivers[net]
            if not PASSING.match(layout.cells[source][0]):
                return "RUN" if source.startswith(RUN_REGISTER) else source
            net = pin_net.get((source, "A"))
            seen += 1
        return "-"

    free = {}
    for gate, leaf in leaves.items():
        if leaf["loads"] + 1 > LEAF_SIZE or leaf["setup"] < LEAF_SETUP or leaf["hold"] < LEAF_HOLD:
            continue
        if leaf["first"] not in groups or leaf_load(leaf, leaf["x"], leaf["y"]) > LEAF_LOAD:
            continue
        free[gate] = leaf
    enables = {gate: enable_of(gate) for gate in free}
    used_leaves = set()
    missing = sorted(gate for gate in free if gate not in arrivals)
    if missing:
        fail(f"{len(missing)} leaves with a free slot have no clock arrival, such as {missing[0]}")

    def added_arrival(gate, load=None):
        """ns added to the registers' summed clock arrival by one more sink on the leaf"""
        leaf = free[gate]
        if load is None:
            load = leaf_load(leaf, leaf["x"], leaf["y"])
        step = LEAF_DELAY * (load - leaf["load"])
        return arrivals[gate] + step - mean_arrival + leaf["loads"] * step

    def take_leaf(cluster, gate, reach):
        leaf = free[gate]
        cx, cy = cluster["centre"]
        for pull in (0.0, FLOP_REACH / 2):
            distance = abs(cx - leaf["x"]) + abs(cy - leaf["y"])
            tx = leaf["x"] + (cx - leaf["x"]) * min(1.0, pull / distance) if distance else leaf["x"]
            ty = leaf["y"] + (cy - leaf["y"]) * min(1.0, pull / distance) if distance else leaf["y"]
            row_y, left, width = place(FLOP, tx, ty)
            fx = (left + width / 2) / units
            fy = (row_y + sites.height / 2) / units
            to_gate = abs(fx - leaf["x"]) + abs(fy - leaf["y"])
            to_centre = abs(fx - cx) + abs(fy - cy)
            if to_gate > FLOP_REACH or to_centre > CENTRE_REACH or leaf_load(leaf, fx, fy) > LEAF_LOAD:
                continue
            fills = sites.take(row_y, left, width)
            name = f"{cluster['prefix']}_sdfrbpq_1_{cluster['index']}"
            used_leaves.add(gate)
            cluster["flop"] = {"name": name, "gate": gate, "enable": enables[gate], "reach": reach,
                               "load": leaf_load(leaf, fx, fy), "to_gate": to_gate, "to_centre": to_centre,
                               "added": added_arrival(gate, leaf_load(leaf, fx, fy))}
            cluster["cells"].append((name, FLOP, row_y, left, fills))
            return True
        return False

    for cluster in clusters:
        cx, cy = cluster["centre"]
        near = [(enables[gate] != "RUN", added_arrival(gate), gate)
                for gate, leaf in free.items() if abs(leaf["x"] - cx) + abs(leaf["y"] - cy) <= NEAR_LEAF]
        for choice in sorted(near):
            if choice[2] not in used_leaves and take_leaf(cluster, choice[2], "near"):
                break
    for cluster in clusters:
        if cluster["flop"]:
            continue
        cx, cy = cluster["centre"]
        far = sorted((enables[gate] != "RUN", added_arrival(gate), gate)
                     for gate, leaf in free.items()
                     if gate not in used_leaves and abs(leaf["x"] - cx) + abs(leaf["y"] - cy) <= CENTRE_REACH + FLOP_REACH)
        for other, added, gate in far:
            if take_leaf(cluster, gate, "far"):
                break

    # Plan
    flops = [cluster["flop"] for cluster in clusters if cluster["flop"]]
    far_flops = sum(1 for flop in flops if flop["reach"] == "far")
    run_flops = sum(1 for flop in flops if flop["enable"] == "RUN")
    spare_cells = sum(len(cluster["cells"]) for cluster in clusters)
    area = sum(sizes[master][0] * sizes[master][1] for cluster in clusters
               for name, master, row_y, left, fills in cluster["cells"])
    print(f"# generated by scripts/spare_plan.py from {os.path.basename(args.def_file)}, "
          f"{os.path.basename(args.leaves)}, {os.path.basename(args.arrivals)} and {os.path.basename(args.chains)}")
    print(f"# clusters {len(clusters)} (square {square_clusters}, reach {len(clusters) - square_clusters}), "
          f"flops {len(flops)} (near {len(flops) - far_flops}, far {far_flops}, on RUN {run_flops}), "
          f"clusters without a flop {len(clusters) - len(flops)}")
    print(f"# cells {spare_cells}, area {area:.1f} um2, new nets {len(clusters) + len(flops)} "
          f"({len(clusters)} tie-low, {len(flops)} leaf loads)")
    print(f"# leaves {len(leaves)}, with a free slot {len(free)} "
          f"(on RUN {sum(1 for gate in free if enables[gate] == 'RUN')}), taken {len(flops)}")
    added = sum(flop["added"] for flop in flops)
    print(f"# mean clock arrival {mean_arrival:.6f} ns over {registers} registers, estimated shift "
          f"{1000 * added / (registers + len(flops)):.2f} ps (capture mode, slow corner)")
    print("# cluster prefix index x_um y_um kind cover centre_x_um centre_y_um")
    print("# cell name master x y orient fillers... (database units)")
    print("# flop name gate enable reach leaf_fF to_gate_um to_centre_um")
    for cluster in clusters:
        print(f"cluster {cluster['prefix']} {cluster['index']} {cluster['x']:.3f} {cluster['y']:.3f} "
              f"{cluster['kind']} {cluster['cover']:.3f} {cluster['centre'][0]:.3f} {cluster['centre'][1]:.3f}")
        for name, master, row_y, left, fills in cluster["cells"]:
            orient = layout.rows[row_y][3]
            print(f"cell {name} {master} {left} {row_y} {orient} {' '.join(fills)}")
        flop = cluster["flop"]
        if flop:
            print(f"flop {flop['name']} {flop['gate']} {flop['enable']} {flop['reach']} {flop['load']:.2f} "
                  f"{flop['to_gate']:.1f} {flop['to_centre']:.1f}")

if __name__ == "__main__":
    main()

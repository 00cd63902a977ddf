#!/usr/bin/env python3
"""Holds the placed design and the layout settings to the floorplan targets."""

import argparse
import re
import sys

# Targets of the specification's floorplan
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.6
ASPECT_TOLERANCE = 0.03
CHANNEL_UM = 110.0
PIN_HALO_UM = 5.0
HALO_UM = 20.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYERS = {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}
SUPPLY_PIN_LAYER = "TopMetal2"
SUPPLY_TAP_SHARES = (1 / 6, 1 / 2, 5 / 6)
# A tap lands on the nearest TopMetal1 strap of its rail, at most half the
# 50 um strap pitch away
SUPPLY_TAP_TOLERANCE_UM = 25.0
CENTRE_TOLERANCE = 0.02
# The kit's rule TM2.bR: 5.0 um of space beside a TopMetal2 line wider than 5.0 um, where the two run side by
# side for more than 50 um. The supply straps are the only TopMetal2 lines.
WIDE_LINE_LAYER = "TopMetal2"
WIDE_LINE_UM = 5.0
WIDE_LINE_RUN_UM = 50.0
WIDE_LINE_SPACE_UM = 5.0

# Upper and lower SRAM of each facing pair
PAIRS = [
    ("u_cap_bank0", "u_cap_bank1"),
    ("u_cap_bank2", "u_cap_bank3"),
    ("u_cap_bank4", "u_cap_bank5"),
    ("u_cap_bank6", "u_cap_bank7"),
    ("u_ref_ring_hi", "u_ref_ring_lo"),
]

# Core edges that an SRAM touches
FLUSH = {
    "u_cap_bank3": ("south",),
    "u_cap_bank7": ("south", "east"),
    "u_cap_bank4": ("east",),
    "u_cap_bank5": ("east",),
    "u_cap_bank6": ("east",),
    "u_ref_ring_hi": ("north", "west"),
    "u_ref_ring_lo": ("west",),
}

# DEF orientation to the edge of the cell that holds the R0 bottom edge
BOTTOM_EDGE_AFTER = {"N": "bottom", "FN": "bottom", "S": "top", "FS": "top"}


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$")
    with open(path) as config:
        for line in config:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Size, class and signal pin boxes of every macro, and the height of every site."""
    macros = {}
    sites = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = float(size.group(2))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.findall(r"RECT ([-\d.\s]+) ;", pin.group(2)):
                    pins.append(tuple(float(value) for value in rect.split()))
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    return macros, sites


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        site = match.group(1)
        x, y, count, step = (float(value) for value in match.groups()[1:])
        rows.append((site, x / units, y / units, (x + count * step) / units))

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            location = (float(x) / units, float(y) / units) if x is not None else None
            components[name.replace("\\", "")] = (master, status, location, orient)

    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        ports = []
        for port in re.split(r"\+\s+PORT", entry)[1:] or [entry]:
            layer = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if layer and place:
                x1, y1, x2, y2 = (float(value) for value in layer.groups()[1:])
                px, py = (float(value) for value in place.groups()[:2])
                ports.append((layer.group(1), ((px + x1) / units, (py + y1) / units,
                                               (px + x2) / units, (py + y2) / units)))
        pins[name] = {"use": re.search(r"USE (\w+)", entry).group(1) if "USE" in entry else "SIGNAL",
                      "ports": ports}

    blockages = []
    for match in re.finditer(r"PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section(text, "BLOCKAGES")):
        blockages.append(tuple(float(value) / units for value in match.groups()))

    # Wires only: a via is one point and a name, a wire two points or a rectangle
    special = section(text, "SPECIALNETS")
    supply_layers = set(re.findall(
        r"(?:ROUTED|NEW)\s+(\w+)\s+\d+(?:\s+\+\s+\w+\s+\w+)*\s+\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*\(",
        special))
    supply_layers |= set(re.findall(r"RECT\s+(\w+)\s+\(", special))
    return die, rows, components, pins, blockages, supply_layers, supply_shapes(special, units)


def supply_shapes(special, units):
    """Every supply wire and rectangle as (layer, box in um). A special wire's ends are flush with its points."""
    shapes = []
    point = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)((?:\s+\+\s+\w+\s+\w+)*)\s+((?:" + point + r"\s*)+)",
                             special):
        layer, width = match.group(1), float(match.group(2)) / units
        points = []
        for x, y in re.findall(point, match.group(4)):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if y1 == y2:
                shapes.append((layer, (min(x1, x2), y1 - width / 2, max(x1, x2), y1 + width / 2)))
            elif x1 == x2:
                shapes.append((layer, (x1 - width / 2, min(y1, y2), x1 + width / 2, max(y1, y2))))
    for match in re.finditer(r"RECT\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", special):
        x1, y1, x2, y2 = (float(value) / units for value in match.groups()[1:])
        shapes.append((match.group(1), (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    return shapes


def merged_lines(boxes):
    """Boxes joined where they share a band and touch end to end, so that a strap drawn in pieces is one line."""
    lines = []
    for horizontal in (True, False):
        bands = {}
        for box in boxes:
            key = (box[1], box[3]) if horizontal else (box[0], box[2])
            span = (box[0], box[2]) if horizontal else (box[1], box[3])
            bands.setdefault(key, []).append(span)
        for key, spans in bands.items():
            spans.sort()
            joined = [list(spans[0])]
            for low, high in spans[1:]:
                if low <= joined[-1][1] + 1e-6:
                    joined[-1][1] = max(joined[-1][1], high)
                else:
                    joined.append([low, high])
            for low, high in joined:
                box = (low, key[0], high, key[1]) if horizontal else (key[0], low, key[1], high)
                if box not in lines:
                    lines.append(box)
    return lines


def wide_line_spacing(shapes):
    """Pairs of lines on WIDE_LINE_LAYER, one wider than WIDE_LINE_UM, closer than WIDE_LINE_SPACE_UM over a run
    of more than WIDE_LINE_RUN_UM: (violations as (gap, run, box, box), the smallest such gap or None)."""
    lines = merged_lines([box for layer, box in shapes if layer == WIDE_LINE_LAYER])
    found, closest = [], None
    for i, a in enumerate(lines):
        for b in lines[i + 1:]:
            if min(a[2] - a[0], a[3] - a[1]) <= WIDE_LINE_UM and min(b[2] - b[0], b[3] - b[1]) <= WIDE_LINE_UM:
                continue
            gap_x, gap_y = max(a[0], b[0]) - min(a[2], b[2]), max(a[1], b[1]) - min(a[3], b[3])
            if gap_y > 0 and gap_x < 0:
                gap, run = gap_y, -gap_x
            elif gap_x > 0 and gap_y < 0:
                gap, run = gap_x, -gap_y
            else:
                continue
            if run <= WIDE_LINE_RUN_UM:
                continue
            closest = gap if closest is None else min(closest, gap)
            if gap < WIDE_LINE_SPACE_UM - 1e-6:
                found.append((gap, run, a, b))
    return found, closest


def placed_box(location, orient, width, height):
    x, y = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edge(macro, orient):
    """Edge of the placed macro that holds all its signal pins, or None."""
    low = all(rect[1] < macro["height"] / 2 for rect in macro["pins"])
    high = all(rect[3] > macro["height"] / 2 for rect in macro["pins"])
    if low == high or orient not in BOTTOM_EDGE_AFTER:
        return None
    edge = BOTTOM_EDGE_AFTER[orient]
    if high:
        edge = "top" if edge == "bottom" else "bottom"
    return edge


def covered(box, blockages):
    return any(b[0] <= box[0] + 1e-3 and b[1] <= box[1] + 1e-3 and b[2] >= box[2] - 1e-3
               and b[3] >= box[3] - 1e-3 for b in blockages)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    results = Results()
    settings = read_settings(args.config)
    cells, sites = read_lefs(args.lef)
    die, rows, components, pins, blockages, supply_layers, shapes = read_def(args.def_file)

    if not rows or not components or not pins:
        print("FAIL read: the DEF has no rows, components or pins")
        print("0 passed, 1 failed")
        return 1
    missing = sorted({master for master, *_ in components.values() if master not in cells})
    if missing:
        print(f"FAIL read: no LEF for {', '.join(missing[:5])}")
        print("0 passed, 1 failed")
        return 1

    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[3] for row in rows), max(row[2] + sites.get(row[0], 0.0) for row in rows))
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    core_area = core_width * core_height
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]

    # Settings
    for name, target in (("SRAM_CHANNEL", CHANNEL_UM), ("SRAM_PIN_HALO", PIN_HALO_UM),
                         ("SRAM_HALO", HALO_UM), ("TARGET_UTILIZATION", UTILIZATION),
                         ("TARGET_ASPECT", ASPECT)):
        value = settings.get(name)
        results.check(f"setting {name}", value is not None and abs(float(value) - target) < 1e-9,
                      f"{value} against {target}")
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    results.check("setting routing layers",
                  low in SIGNAL_LAYERS and high in SIGNAL_LAYERS
                  and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high),
                  f"{low} to {high}, allowed {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")

    # Outline and utilization
    macro_area = 0.0
    cell_area = 0.0
    for master, status, location, orient in components.values():
        cell = cells[master]
        area = cell["width"] * cell["height"]
        if cell["class"] == "BLOCK":
            macro_area += area
        elif not master.startswith("sg13g2_fill"):
            cell_area += area
    planned_cells = float(settings.get("PLANNED_CELL_AREA", "nan"))
    planned = (macro_area + planned_cells) / core_area
    placed = (macro_area + cell_area) / core_area
    results.check("planned utilization", abs(planned - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{100 * planned:.1f}% with {planned_cells / 1e6:.3f} mm2 of cells, target "
                  f"{100 * UTILIZATION:.0f}%")
    results.check("placed cells within the plan", cell_area <= planned_cells,
                  f"{cell_area / 1e6:.3f} mm2 placed, {planned_cells / 1e6:.3f} mm2 planned, "
                  f"{100 * placed:.1f}% utilization")
    results.check("aspect ratio", abs(core_width / core_height - ASPECT) <= ASPECT_TOLERANCE,
                  f"core {core_width:.2f} x {core_height:.2f} um, {core_width / core_height:.3f}")

    # SRAMs: pairs facing each other across their channel, corners, grid
    macros = {}
    for name, (master, status, location, orient) in components.items():
        cell = cells[master]
        if cell["class"] != "BLOCK":
            continue
        box = placed_box(location, orient, cell["width"], cell["height"]) if location else None
        macros[name] = (cell, status, box, orient)
    for name, (cell, status, box, orient) in sorted(macros.items()):
        results.check(f"macro {name} fixed", status in ("FIXED", "COVER") and box is not None,
                      status)
        if box:
            on_grid = all(abs(value * 200 - round(value * 200)) < 1e-6 for value in box[:2])
            results.check(f"macro {name} on the grid", on_grid, f"at {box[0]:.3f} {box[1]:.3f}")

    def macro(prefix):
        found = [name for name in macros if name.startswith(prefix + ".") or name == prefix
                 or name.startswith(prefix + "/")]
        return macros[found[0]] if len(found) == 1 else None

    for upper_name, lower_name in PAIRS:
        upper, lower = macro(upper_name), macro(lower_name)
        if not upper or not lower or not upper[2] or not lower[2]:
            results.check(f"pair {upper_name} {lower_name}", False, "macro missing or unplaced")
            continue
        upper_edge = pin_edge(upper[0], upper[3])
        lower_edge = pin_edge(lower[0], lower[3])
        gap = upper[2][1] - lower[2][3]
        aligned = abs(upper[2][0] - lower[2][0]) < 1e-3
        results.check(f"pair {upper_name} {lower_name}",
                      upper_edge == "bottom" and lower_edge == "top" and aligned
                      and abs(gap - CHANNEL_UM) < 1e-3,
                      f"{upper[3]} above {lower[3]}, pins {upper_edge} and {lower_edge}, "
                      f"channel {gap:.2f} um")

    edges = {"north": (3, core[3]), "south": (1, core[1]), "east": (2, core[2]), "west": (0, core[0])}
    for name, sides in FLUSH.items():
        placed_macro = macro(name)
        ok = placed_macro is not None and placed_macro[2] is not None and all(
            abs(placed_macro[2][edges[side][0]] - edges[side][1]) < 1e-3 for side in sides)
        results.check(f"macro {name} flush", ok, f"with the core's {' and '.join(sides)} edge")

    boxes = [entry[2] for entry in macros.values() if entry[2]]
    overlaps = sum(1 for i, a in enumerate(boxes) for b in boxes[i + 1:]
                   if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3])
    results.check("macros apart", overlaps == 0, f"{overlaps} overlapping pairs")

    # Keep-outs blocked for placement. Cells still overlap them at global
    # placement, before legalization, so their positions are not judged here.
    keepouts = []
    for name, (cell, status, box, orient) in macros.items():
        if not box:
            continue
        edge = pin_edge(cell, orient)
        below = PIN_HALO_UM if edge == "bottom" else HALO_UM
        above = PIN_HALO_UM if edge == "top" else HALO_UM
        keepout = (max(core[0], box[0] - HALO_UM), max(core[1], box[1] - below),
                   min(core[2], box[2] + HALO_UM), min(core[3], box[3] + above))
        keepouts.append(keepout)
        results.check(f"keep-out {name}", covered(keepout, blockages),
                      f"{HALO_UM:g} um, {PIN_HALO_UM:g} um on the {edge} pin edge")

    # Pin sides
    centre_x = (die[0] + die[2]) / 2
    stack_west = min((entry[2][0] for name, entry in macros.items()
                      if name.startswith("u_cap_bank") and entry[2]), default=die[2])

    def side_of(box):
        if abs(box[0] - die[0]) < 1e-3:
            return "west"
        if abs(box[2] - die[2]) < 1e-3:
            return "east"
        if abs(box[1] - die[1]) < 1e-3:
            return "south"
        if abs(box[3] - die[3]) < 1e-3:
            return "north"
        return "inside"

    rules = [
        ("s_axis_ref_*", "west", lambda x: True),
        ("s_axis_obs_*", "south", lambda x: x < stack_west),
        ("m_axis_pair_*", "east", lambda x: True),
        ("s_axil_*", "north", lambda x: x > centre_x),
        ("scan_*", "north", lambda x: x < centre_x),
        ("test_mode", "north", lambda x: x < centre_x),
        ("clk", "north", lambda x: abs(x - centre_x) <= CENTRE_TOLERANCE * die_width),
        ("rst_n", "north", lambda x: abs(x - centre_x) <= CENTRE_TOLERANCE * die_width),
    ]
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for pattern, side, where in rules:
        regex = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        names = [name for name in signal_pins if regex.match(name)]
        wrong = []
        for name in names:
            ports = signal_pins[name]["ports"]
            if not ports:
                wrong.append(name)
                continue
            box = ports[0][1]
            if side_of(box) != side or not where((box[0] + box[2]) / 2):
                wrong.append(name)
        results.check(f"pins {pattern}", names and not wrong,
                      f"{len(names)} on the {side} edge" + (f", misplaced: {' '.join(wrong[:4])}" if wrong else ""))
    unassigned = [name for name in signal_pins
                  if not any(re.match(re.escape(p).replace(r"\*", ".*") + "$", name) for p, _, _ in rules)]
    results.check("pins with a side", not unassigned, " ".join(unassigned[:4]) or "all")
    wrong_layer = [name for name, pin in signal_pins.items()
                   if any(layer not in SIGNAL_LAYERS for layer, _ in pin["ports"])]
    results.check("signal pin layers", not wrong_layer, " ".join(wrong_layer[:4]) or "all within")

    # Supply: layers and taps
    results.check("supply layers", supply_layers <= SUPPLY_LAYERS,
                  f"{' '.join(sorted(supply_layers))}")
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        taps = {"north": [], "south": []}
        others = 0
        for layer, box in pin["ports"]:
            side = side_of(box)
            if layer == SUPPLY_PIN_LAYER and side in taps:
                taps[side].append((box[0] + box[2]) / 2)
            else:
                others += 1
        ok = others == 0
        for side, xs in taps.items():
            targets = [die[0] + share * die_width for share in SUPPLY_TAP_SHARES]
            ok = ok and len(xs) == len(targets) and all(
                abs(x - target) <= SUPPLY_TAP_TOLERANCE_UM for x, target in zip(sorted(xs), targets))
        results.check(f"supply pins {name}", ok,
                      f"north {' '.join(f'{x:.1f}' for x in sorted(taps['north']))}, "
                      f"south {' '.join(f'{x:.1f}' for x in sorted(taps['south']))}, {others} elsewhere")

    # Supply: space beside the wide lines
    wide = [box for layer, box in shapes
            if layer == WIDE_LINE_LAYER and min(box[2] - box[0], box[3] - box[1]) > WIDE_LINE_UM]
    found, closest = wide_line_spacing(shapes)
    if not wide:
        results.check(f"{WIDE_LINE_LAYER} wide-line space", False, f"no {WIDE_LINE_LAYER} supply line wider than "
                      f"{WIDE_LINE_UM:g} um was read")
    else:
        detail = (f"{len(wide)} lines wider than {WIDE_LINE_UM:g} um; closest neighbour over a run of more than "
                  f"{WIDE_LINE_RUN_UM:g} um at " + ("none" if closest is None else f"{closest:.2f} um")
                  + f", at least {WIDE_LINE_SPACE_UM:g} um")
        if found:
            gap, run, a, b = min(found)
            detail += (f"; {len(found)} closer, first {gap:.2f} um over {run:.1f} um between "
                       f"({a[0]:.2f}, {a[1]:.2f}, {a[2]:.2f}, {a[3]:.2f}) and ({b[0]:.2f}, {b[1]:.2f}, {b[2]:.2f}, "
                       f"{b[3]:.2f})")
        results.check(f"{WIDE_LINE_LAYER} wide-line space", not found, detail)

    print(f"{results.passed} passed, {results.failed} failed")
    return 0 if results.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

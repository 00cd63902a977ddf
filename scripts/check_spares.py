#!/usr/bin/env python3
"""Spare cell clusters of a final layout: reach over the logic, flops at their clock gates and clusters, tie nets."""

import argparse
import collections
import glob
import os
import re
import sys

NAME = "spares"

# Spares are named after the 160 um square of their cluster's anchor, counted per cell kind in
# that square. Hold pads (spare_hold_<N>) and other new cells do not match and count as logic.
SPARE_NAME = re.compile(r"^spare_x(\d\d)_y(\d\d)_(.+)_(\d+)$")
KIT_PREFIX = "sg13g2_"

# One cluster, by cell kind; the flop is optional
CLUSTER = {"sdfrbpq_1": 1, "mux2_1": 1, "nand2_1": 2, "nor2_1": 2, "a21oi_1": 1, "o21ai_1": 1,
           "xor2_1": 1, "inv_2": 2, "buf_4": 1, "tielo": 1, "tiehi": 1}
FLOP = "sdfrbpq_1"
TIE_LOW = "tielo"
TIE_HIGH = "tiehi"
OPTIONAL = (FLOP,)

# Flop pins held by the cluster's tielo. The flop is on no chain, and the tiehi is a spare tie
# that drives nothing until an ECO uses it.
FLOP_LOW_PINS = ("D", "SCD", "SCE", "RESET_B")
FLOP_CLOCK_PIN = "CLK"
CLOCK_GATE = "sg13g2_slgcp_1"
CLOCK_GATE_OUTPUT = "GCLK"

# Reach, Manhattan between cell centres. A cluster's centre is the mean of its gates and ties,
# and a flop farther than APART from it counts as placed apart.
GATE_REACH = 160.0
FLOP_REACH = 20.0
CENTRE_REACH = 80.0
APART = 20.0

NOT_LOGIC = ("SPACER", "WELLTAP", "ANTENNACELL")
LISTED = 10


class Macro:
    __slots__ = ("width", "height", "kind", "subclass", "pins")

    def __init__(self, width, height, kind, subclass, pins):
        self.width = width
        self.height = height
        self.kind = kind
        self.subclass = subclass
        self.pins = pins


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    return [os.path.join(platform, "sg13g2_stdcell.lef")] + sorted(glob.glob(os.path.join(sram, "*.lef")))


def read_lefs(paths):
    cells = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", body)
            if not (size and kind):
                continue
            # Pin directions only matter on standard cells, and the SRAM bodies are long
            pins = {}
            if kind.group(1) == "CORE":
                for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                    direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                    use = re.search(r"USE\s+(\w+)", pin.group(2))
                    if use and use.group(1) in ("POWER", "GROUND"):
                        continue
                    pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            cells[match.group(1)] = Macro(float(size.group(1)), float(size.group(2)), kind.group(1),
                                          kind.group(2) or "", pins)
    return cells


def statements(lines, end):
    """DEF statements of a section up to its END line, each joined onto one line."""
    pending = []
    for line in lines:
        if line.startswith(end):
            if pending:
                raise ValueError(f"{end.strip()} follows an unended statement")
            return
        pending.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(pending)
            pending = []
    raise ValueError(f"no {end.strip()}")


PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)[^()]*\)")


class Layout:
    """Components of a DEF that are not fill, and the nets that touch a spare."""

    def __init__(self):
        self.units = None
        self.die = None
        self.components = {}
        self.masters = collections.Counter()
        self.unplaced = []
        self.spares = set()
        self.nets = {}
        self.pin_nets = {}
        self.nets_read = False

    def centre(self, name, cells):
        master, x, y, orient = self.components[name]
        macro = cells[master]
        width, height = macro.width, macro.height
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2


def read_def(path, cells, all_nets=False):
    """The layout's components, and its nets that touch a spare, or every net with all_nets."""
    layout = Layout()
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout.units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [float(value) for value in re.findall(r"-?\d+", line)]
                layout.die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif line.startswith("COMPONENTS "):
                if layout.units is None:
                    raise ValueError("COMPONENTS before UNITS")
                read_components(layout, lines, int(line.split()[1]), cells)
            elif line.startswith("NETS "):
                read_nets(layout, lines, int(line.split()[1]), all_nets)
    if layout.units is None or layout.die is None:
        raise ValueError("no UNITS or DIEAREA")
    if not layout.masters:
        raise ValueError("no COMPONENTS section")
    if not layout.nets_read:
        raise ValueError("no NETS section")
    layout.die = tuple(value / layout.units for value in layout.die)
    return layout


def read_components(layout, lines, declared, cells):
    count = 0
    for statement in statements(lines, "END COMPONENTS"):
        words = statement.split(None, 3)
        if len(words) < 3 or words[0] != "-":
            raise ValueError(f"unread component: {statement[:80]}")
        count += 1
        name = words[1].replace("\\", "")
        master = words[2]
        layout.masters[master] += 1
        macro = cells.get(master)
        if macro is not None and macro.kind == "CORE" and macro.subclass in NOT_LOGIC:
            continue
        place = PLACEMENT.search(statement)
        if not place:
            layout.unplaced.append(name)
            continue
        layout.components[name] = (master, float(place.group(1)) / layout.units,
                                   float(place.group(2)) / layout.units, place.group(3))
        if SPARE_NAME.match(name):
            layout.spares.add(name)
    if count != declared:
        raise ValueError(f"COMPONENTS declares {declared} and holds {count}")


def read_nets(layout, lines, declared, all_nets=False):
    # Only the connections are read. They run from the net's name up to its first '+' or ';',
    # and the wiring that follows is skipped line by line.
    count = 0
    head = None
    for line in lines:
        text = line.strip()
        if text.startswith("END NETS"):
            break
        if text.startswith("- "):
            count += 1
            head = text
        elif head is not None:
            head += " " + text
        else:
            continue
        if "+" in head or head.endswith(";"):
            connections = head[2:].split("+", 1)[0].rstrip(" ;")
            net, _, rest = connections.partition(" ")
            net = net.replace("\\", "")
            pins = [(instance.replace("\\", ""), pin) for instance, pin in CONNECTION.findall(rest)]
            if all_nets or any(instance in layout.spares for instance, _ in pins):
                layout.nets[net] = pins
                for instance, pin in pins:
                    if all_nets or instance in layout.spares:
                        layout.pin_nets[(instance, pin)] = net
            head = None
    else:
        raise ValueError("no END NETS")
    if count != declared:
        raise ValueError(f"NETS declares {declared} and holds {count}")
    layout.nets_read = True


class Cluster:
    def __init__(self, tie_low, net):
        self.tie_low = tie_low
        self.low_net = net
        self.tie_high = None
        self.members = [tie_low]
        self.flop = None
        self.label = None

    def centre(self, layout, cells):
        """Mean of the centres of the gates and ties."""
        points = [layout.centre(name, cells) for name in self.members if spare_kind(name)[1] != FLOP]
        return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


def spare_kind(name):
    match = SPARE_NAME.match(name)
    return (int(match.group(1)), int(match.group(2))), match.group(3), int(match.group(4))


def input_pins(cells, master):
    return [pin for pin, direction in cells[master].pins.items() if direction == "INPUT"]


def output_pins(cells, master):
    return [pin for pin, direction in cells[master].pins.items() if direction == "OUTPUT"]


def tied_pins(cells, master, kind):
    """Input pins that the cluster's tielo holds."""
    return [pin for pin in input_pins(cells, master) if kind != FLOP or pin in FLOP_LOW_PINS]


def output_net(layout, cells, name):
    nets = [layout.pin_nets.get((name, pin)) for pin in output_pins(cells, layout.components[name][0])]
    return nets[0] if nets else None


def group_clusters(layout, cells):
    """Clusters keyed by their tielo, the names that do not fit their cells, and the cells in no cluster."""
    naming = []
    loose = []
    kinds = {name: spare_kind(name) for name in layout.spares}
    for name in sorted(layout.spares):
        kind = kinds[name][1]
        master = layout.components[name][0]
        if kind not in CLUSTER:
            naming.append(f"{name}: {kind} is no cell of a spare cluster")
            loose.append(f"{name} is no cluster cell")
        elif master != KIT_PREFIX + kind:
            naming.append(f"{name} is a {master}")

    # Each spare tielo opens a cluster on its output net
    clusters = {}
    by_low_net = {}
    for name in sorted(layout.spares):
        if kinds[name][1] != TIE_LOW:
            continue
        cluster = Cluster(name, output_net(layout, cells, name))
        clusters[name] = cluster
        if cluster.low_net is not None:
            by_low_net[cluster.low_net] = cluster

    # Gates and flops join the cluster whose tielo net holds one of their inputs
    for name in sorted(layout.spares):
        kind = kinds[name][1]
        if kind not in CLUSTER or kind in (TIE_LOW, TIE_HIGH):
            continue
        nets = [layout.pin_nets.get((name, pin)) for pin in tied_pins(cells, layout.components[name][0], kind)]
        found = [by_low_net[net] for net in nets if net in by_low_net]
        if not found:
            loose.append(f"{name} has no input on a spare tielo net")
            continue
        cluster = found[0]
        cluster.members.append(name)
        if kind == FLOP and cluster.flop is None:
            cluster.flop = name

    # A tiehi drives nothing, so it joins by name the cluster whose tielo has the same square and count
    by_name = {(kinds[key][0], kinds[key][2]): cluster for key, cluster in clusters.items()}
    for name in sorted(name for name in layout.spares if kinds[name][1] == TIE_HIGH):
        cluster = by_name.get((kinds[name][0], kinds[name][2]))
        if cluster is None:
            loose.append(f"{name} has no tielo of the same square and count")
            continue
        cluster.tie_high = name
        cluster.members.append(name)

    # Labels: the square, then the order of the tielo counts within it
    ordinal = collections.Counter()
    for key in sorted(clusters, key=lambda item: (kinds[item][0], kinds[item][2])):
        square = kinds[key][0]
        clusters[key].label = f"x{square[0]:02d}_y{square[1]:02d}.{ordinal[square]}"
        ordinal[square] += 1
    return clusters, naming, loose


def check_cluster(cluster, layout, cells):
    misses = []
    title = f"cluster {cluster.label} ({cluster.tie_low})"
    kinds = collections.Counter(spare_kind(name)[1] for name in cluster.members)
    wanted = [f"{kinds[kind]} {kind} of {count}" for kind, count in CLUSTER.items()
              if kinds[kind] != count and not (kind in OPTIONAL and kinds[kind] == 0)]
    if wanted:
        misses.append(f"{title} holds {', '.join(wanted)}")
    squares = {spare_kind(name)[0] for name in cluster.members}
    if len(squares) > 1:
        misses.append(f"{title} has names from {len(squares)} squares")
    if cluster.low_net is None:
        misses.append(f"{title}: the tielo drives no net")

    count = spare_kind(cluster.tie_low)[2]
    for name in cluster.members:
        _, kind, number = spare_kind(name)
        master = layout.components[name][0]
        if number // CLUSTER[kind] != count:
            misses.append(f"{name} is numbered for count {number // CLUSTER[kind]} of its square, "
                          f"its tielo {cluster.tie_low} for count {count}")
        if kind == TIE_LOW:
            continue
        if kind != TIE_HIGH:
            for pin in tied_pins(cells, master, kind):
                net = layout.pin_nets.get((name, pin))
                if net is None or net != cluster.low_net:
                    misses.append(f"{name}/{pin} is on {net or 'no net'}, not on the tielo net {cluster.low_net}")

        # Outputs of the gates, the flop and the tiehi stay unloaded until an ECO uses them
        for pin in output_pins(cells, master):
            net = layout.pin_nets.get((name, pin))
            loads = [f"{instance}/{other}" for instance, other in layout.nets.get(net, ())
                     if (instance, other) != (name, pin)]
            if loads:
                misses.append(f"{name}/{pin} drives {' '.join(loads[:3])} on {net}")
    return misses


def clock_gate_of(flop, layout):
    net = layout.pin_nets.get((flop, FLOP_CLOCK_PIN))
    if net is None:
        return None, None
    drivers = [instance for instance, pin in layout.nets[net]
               if pin == CLOCK_GATE_OUTPUT and layout.components.get(instance, ("",))[0] == CLOCK_GATE]
    return net, drivers[0] if len(drivers) == 1 else None


class Grid:
    """Points in square buckets, for the nearest one by Manhattan distance."""

    def __init__(self, points, size):
        self.size = size
        self.buckets = collections.defaultdict(list)
        for point in points:
            self.buckets[(int(point[0] // size), int(point[1] // size))].append(point)
        columns = [key[0] for key in self.buckets] or [0]
        rows = [key[1] for key in self.buckets] or [0]
        self.columns = (min(columns), max(columns))
        self.rows = (min(rows), max(rows))

    def nearest(self, x, y):
        """(distance, point) of the nearest point, searched ring by ring of buckets."""
        best = (float("inf"), None)
        if not self.buckets:
            return best
        column, row = int(x // self.size), int(y // self.size)
        last = max(abs(column - self.columns[0]), abs(column - self.columns[1]),
                   abs(row - self.rows[0]), abs(row - self.rows[1]))
        for ring in range(last + 1):
            for key in ring_keys(column, row, ring):
                for point in self.buckets.get(key, ()):
                    distance = abs(point[0] - x) + abs(point[1] - y)
                    if distance < best[0]:
                        best = (distance, point)
            # A point beyond this ring is at least ring buckets away in x or in y
            if best[0] <= ring * self.size:
                break
        return best


def ring_keys(column, row, ring):
    if ring == 0:
        return [(column, row)]
    keys = [(column + step, row - ring) for step in range(-ring, ring + 1)]
    keys += [(column + step, row + ring) for step in range(-ring, ring + 1)]
    keys += [(column - ring, row + step) for step in range(-ring + 1, ring)]
    keys += [(column + ring, row + step) for step in range(-ring + 1, ring)]
    return keys


def listed(lines):
    shown = lines[:LISTED]
    if len(lines) > LISTED:
        shown.append(f"... and {len(lines) - LISTED} more")
    return shown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", help="cell and macro LEFs (default: the kit's)")
    parser.add_argument("--reach", type=float, default=GATE_REACH, help="um from a functional cell to a spare gate")
    parser.add_argument("--flop-reach", type=float, default=FLOP_REACH, help="um from a spare flop to its clock gate")
    parser.add_argument("--centre-reach", type=float, default=CENTRE_REACH,
                        help="um from a spare flop to its cluster's centre")
    args = parser.parse_args()

    try:
        cells = read_lefs(args.lef or default_lefs())
        layout = read_def(args.def_file, cells)
    except (OSError, ValueError) as error:
        print(f"FAIL {NAME} no figure: cannot read the inputs: {error}")
        return 1
    missing = sorted(master for master in layout.masters if master not in cells)
    if missing:
        print(f"FAIL {NAME} no figure: no LEF for {' '.join(missing[:5])}")
        return 1
    if not layout.spares:
        print(f"FAIL {NAME} no figure: no spare cells")
        return 1

    misses = collections.OrderedDict()

    def miss(reason, lines):
        if lines:
            misses[reason] = lines

    clusters, naming, loose = group_clusters(layout, cells)
    miss("spare names that do not fit their cells", naming)
    miss("spare cells in no cluster", loose)
    incomplete = []
    for cluster in clusters.values():
        incomplete += check_cluster(cluster, layout, cells)
    miss("clusters incomplete or wired wrongly", incomplete)
    miss("cells not placed", layout.unplaced)

    # Spare flops at their clock gates
    unclocked = []
    far_flops = []
    worst_flop = (0.0, None, None)
    flops = sorted(name for name in layout.spares if spare_kind(name)[1] == FLOP)
    for flop in flops:
        net, gate = clock_gate_of(flop, layout)
        if gate is None:
            unclocked.append(f"{flop}/{FLOP_CLOCK_PIN} is on {net or 'no net'}, "
                             f"driven by no {CLOCK_GATE} {CLOCK_GATE_OUTPUT}")
            continue
        flop_x, flop_y = layout.centre(flop, cells)
        gate_x, gate_y = layout.centre(gate, cells)
        distance = abs(flop_x - gate_x) + abs(flop_y - gate_y)
        if distance > worst_flop[0] or worst_flop[1] is None:
            worst_flop = (distance, flop, gate)
        if distance > args.flop_reach:
            far_flops.append(f"{flop} is {distance:.2f} um from its clock gate {gate}")
    miss("spare flops not clocked by a clock gate", unclocked)
    miss(f"spare flops farther than {args.flop_reach:g} um from their clock gate", far_flops)

    # Spare flops near their clusters
    far_centres = []
    apart = 0
    worst_centre = (0.0, None, None)
    for cluster in clusters.values():
        if cluster.flop is None:
            continue
        flop_x, flop_y = layout.centre(cluster.flop, cells)
        centre_x, centre_y = cluster.centre(layout, cells)
        distance = abs(flop_x - centre_x) + abs(flop_y - centre_y)
        if distance > APART:
            apart += 1
        if distance > worst_centre[0] or worst_centre[1] is None:
            worst_centre = (distance, cluster.flop, cluster.label)
        if distance > args.centre_reach:
            far_centres.append(f"{cluster.flop} is {distance:.2f} um from the centre ({centre_x:.2f}, "
                               f"{centre_y:.2f}) of cluster {cluster.label}")
    miss(f"spare flops farther than {args.centre_reach:g} um from their cluster's centre", far_centres)

    # Every functional cell within reach of a spare gate
    gates = [layout.centre(name, cells) for name in layout.spares
             if spare_kind(name)[1] in CLUSTER and spare_kind(name)[1] not in (FLOP, TIE_LOW, TIE_HIGH)]
    grid = Grid(gates, args.reach / 2)
    far_cells = []
    worst_cell = (0.0, None)
    functional = 0
    for name, (master, _, _, _) in layout.components.items():
        if cells[master].kind != "CORE" or name in layout.spares:
            continue
        functional += 1
        x, y = layout.centre(name, cells)
        distance, _ = grid.nearest(x, y)
        if distance > worst_cell[0] or worst_cell[1] is None:
            worst_cell = (distance, name)
        if distance > args.reach:
            far_cells.append((distance, name, x, y))
    far_cells.sort(reverse=True)
    miss(f"functional cells farther than {args.reach:g} um from every spare gate",
         [f"{name} at ({x:.2f}, {y:.2f}) is {distance:.2f} um from the nearest spare gate"
          for distance, name, x, y in far_cells])

    # Figures
    area = sum(cells[layout.components[name][0]].width * cells[layout.components[name][0]].height
               for name in layout.spares)
    with_flop = sum(1 for cluster in clusters.values() if cluster.flop is not None)
    print(f"clusters {len(clusters)}")
    print(f"clusters with a flop {with_flop}")
    print(f"clusters without a flop {len(clusters) - with_flop}")
    print(f"flops apart from their cluster {apart} (more than {APART:g} um from its centre)")
    print(f"spare cells {len(layout.spares)} ({len(gates)} gates, {len(flops)} flops)")
    print(f"spare area {area:.2f} um2")
    if worst_cell[1] is not None and gates:
        print(f"worst functional cell {worst_cell[0]:.2f} um from a spare gate ({worst_cell[1]}, "
              f"{functional} cells)")
    else:
        print(f"worst functional cell: no spare gate ({functional} cells)")
    if worst_flop[1] is not None:
        print(f"worst spare flop {worst_flop[0]:.2f} um from its clock gate "
              f"({worst_flop[1]}, gate {worst_flop[2]})")
    else:
        print("worst spare flop: none clocked by a clock gate")
    if worst_centre[1] is not None:
        print(f"worst spare flop {worst_centre[0]:.2f} um from its cluster's centre "
              f"({worst_centre[1]}, cluster {worst_centre[2]})")
    else:
        print("worst spare flop: no flop in a cluster")

    for reason, lines in misses.items():
        print(f"{reason}: {len(lines)}")
        for line in listed(lines):
            print(f"  {line}")

    flop_text = f"{worst_flop[0]:.2f} um" if worst_flop[1] is not None else "none"
    centre_text = f"{worst_centre[0]:.2f} um" if worst_centre[1] is not None else "none"
    cell_text = f"{worst_cell[0]:.2f} um" if gates else "no gate"
    figure = (f"{len(clusters)} clusters ({with_flop} with a flop, {apart} apart), {len(layout.spares)} cells, "
              f"worst cell {cell_text}, worst flop {flop_text} to its clock gate and {centre_text} to its centre")
    if misses:
        reasons = "; ".join(f"{reason} ({len(lines)})" for reason, lines in misses.items())
        print(f"FAIL {NAME} {figure}: {reasons}")
        return 1
    print(f"PASS {NAME} {figure}, reach {args.reach:g} um to a gate, {args.flop_reach:g} um to a clock gate "
          f"and {args.centre_reach:g} um to the centre")
    return 0


if __name__ == "__main__":
    sys.exit(main())

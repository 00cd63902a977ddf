#!/usr/bin/env python3
"""Two revisions of the timing and layout views, and a design's timing on each

    compare_views.py liberty OLD.lib NEW.lib   cells, timing arcs, attributes and table values
    compare_views.py lef OLD.lef NEW.lef       the lines that differ, as they stand
    compare_views.py table DIR                 worst slack per mode and corner on the two revisions
    compare_views.py paths DIR [COUNT]         the worst endpoints of each mode paired across the two
"""

import difflib
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

TABLE_KINDS = {
    "cell_rise": "delay", "cell_fall": "delay",
    "rise_transition": "transition", "fall_transition": "transition",
    "rise_constraint": "constraint", "fall_constraint": "constraint",
}
SKIPPED_GROUPS = {"internal_power", "leakage_power"}
RELATIVE_FLOOR = 0.01
MODES = ("func", "shift", "capture")
CORNERS = ("slow", "typ", "fast")
REVISIONS = ("platform", "kit")


def fail(text):
    print(f"compare_views: {text}", file=sys.stderr)
    sys.exit(1)


def read_text(name):
    try:
        return Path(name).read_text(errors="replace")
    except OSError as error:
        fail(f"cannot read {name}: {error.strerror}")


#
# Liberty
#

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attrs = {}  # name -> value text (simple and complex attributes)
        self.groups = []

    @property
    def name(self):
        return ",".join(self.args)


def parse_liberty(name):
    text = re.sub(r"/\*.*?\*/", " ", read_text(name), flags=re.S).replace("\\\n", " ")
    tokens = []
    for line_number, line in enumerate(text.split("\n")):
        tokens.extend((token, line_number) for token in TOKEN.findall(line))
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1][0]

    def peek(offset=0):
        return tokens[position + offset][0] if position + offset < len(tokens) else None

    def parse_body(group):
        while peek() is not None and peek() != "}":
            word = take()
            if word == ";":
                continue
            if peek() == ":":
                take()
                line = tokens[position][1]
                value = []
                while peek() not in (";", "}", None) and (not value or tokens[position][1] == line):
                    value.append(take().strip('"'))
                if peek() == ";":
                    take()
                group.attrs[word] = " ".join(value)
            elif peek() == "(":
                take()
                args, depth = [], 0
                while peek() is not None and (depth or peek() != ")"):
                    token = take()
                    depth += {"(": 1, ")": -1}.get(token, 0)
                    if token != ",":
                        args.append(token.strip('"'))
                take()
                if peek() == "{":
                    take()
                    child = Group(word, args)
                    parse_body(child)
                    take()
                    group.groups.append(child)
                else:
                    group.attrs[word] = ", ".join(args)
        return group

    root = parse_body(Group("file", []))
    libraries = [g for g in root.groups if g.kind == "library"]
    if not libraries:
        fail(f"{name} holds no library group")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text) if value]


def arc_key(timing):
    a = timing.attrs
    key = (a.get("related_pin", "-"), a.get("timing_type", "combinational"), a.get("timing_sense", "-"))
    return key + ((a["when"],) if "when" in a else ())


def walk_cell(cell):
    """Flattens a cell: attributes by path, arcs by pin, tables by pin, arc and kind."""
    attrs, arcs, tables = {}, set(), {}

    def walk(group, path, pin):
        for attr, value in group.attrs.items():
            attrs[f"{path}.{attr}" if path else attr] = value
        seen = Counter()
        for child in group.groups:
            if child.kind in SKIPPED_GROUPS:
                continue
            if child.kind in ("pin", "bus", "bundle"):
                child_pin = f"{pin}/{child.name}" if pin else child.name
                walk(child, f"{path}.{child.kind}({child.name})".lstrip("."), child_pin)
            elif child.kind == "timing":
                key = arc_key(child)
                seen[key] += 1
                key = key + ((f"#{seen[key]}",) if seen[key] > 1 else ())
                arcs.add((pin,) + key[:3])
                for table in child.groups:
                    if table.kind in TABLE_KINDS and "values" in table.attrs:
                        tables[(pin, key, table.kind)] = table
                child_path = f"{path}.timing({'/'.join(key)})"
                for attr, value in child.attrs.items():
                    attrs[f"{child_path}.{attr}"] = value
            elif "values" not in child.attrs:
                walk(child, f"{path}.{child.kind}({child.name})".lstrip("."), pin)
    walk(cell, "", "")
    return attrs, arcs, tables


def compare_tables(old, new):
    """Largest absolute and relative change of one table, with the entry, or None if the index moved."""
    for index in ("index_1", "index_2", "index_3"):
        if old.attrs.get(index, "") and new.attrs.get(index, "") and \
                numbers(old.attrs[index]) != numbers(new.attrs[index]):
            return None
    a, b = numbers(old.attrs["values"]), numbers(new.attrs["values"])
    if len(a) != len(b):
        return None
    changes = [(abs(y - x), x, y) for x, y in zip(a, b) if x != y]
    relative = [abs(y - x) / abs(x) for x, y in zip(a, b) if x != y and abs(x) >= RELATIVE_FLOOR]
    if not changes:
        return (0.0, 0.0, 0, 0, 0, None)
    up = sum(1 for _, x, y in changes if y > x)
    return (max(changes)[0], max(relative, default=0.0), len(changes), up, len(changes) - up, max(changes))


def format_arc(pin, key):
    return f"{pin} from {key[0]} ({'/'.join(key[1:])})"


def report_liberty(old_name, new_name, top=5):
    old, new = parse_liberty(old_name), parse_liberty(new_name)
    print(f"Liberty: {old_name}\n     vs: {new_name}")
    print(f"library {old.name} vs {new.name}, time unit {old.attrs.get('time_unit', '?')} "
          f"vs {new.attrs.get('time_unit', '?')}")
    for attr in sorted(set(old.attrs) | set(new.attrs)):
        if old.attrs.get(attr) != new.attrs.get(attr):
            print(f"  {attr}: {old.attrs.get(attr, '(none)')!r} -> {new.attrs.get(attr, '(none)')!r}")

    old_cells = {g.name: g for g in old.groups if g.kind == "cell"}
    new_cells = {g.name: g for g in new.groups if g.kind == "cell"}
    both = sorted(set(old_cells) & set(new_cells))
    print(f"\ncells: {len(old_cells)} and {len(new_cells)}, {len(both)} in both")
    for label, names in (("only in the first", set(old_cells) - set(new_cells)),
                         ("only in the second", set(new_cells) - set(old_cells))):
        if names:
            print(f"  {label}: {' '.join(sorted(names))}")

    arc_count, arcs_only = [0, 0], [[], []]
    attr_changes = defaultdict(list)
    stats = defaultdict(lambda: {"tables": 0, "changed": 0, "index": 0, "entries": 0, "up": 0, "down": 0,
                                 "abs": [], "rel": [], "worst": []})
    for cell in both:
        old_attrs, old_arcs, old_tables = walk_cell(old_cells[cell])
        new_attrs, new_arcs, new_tables = walk_cell(new_cells[cell])
        arc_count[0] += len(old_arcs)
        arc_count[1] += len(new_arcs)
        arcs_only[0] += [(cell,) + arc for arc in sorted(old_arcs - new_arcs)]
        arcs_only[1] += [(cell,) + arc for arc in sorted(new_arcs - old_arcs)]
        for path in sorted(set(old_attrs) | set(new_attrs)):
            if old_attrs.get(path) != new_attrs.get(path):
                attr_changes[path.rsplit(".", 1)[-1]].append(
                    (cell, path, old_attrs.get(path, "(none)"), new_attrs.get(path, "(none)")))
        for key in sorted(set(old_tables) & set(new_tables)):
            pin, arc, table = key
            entry = stats[TABLE_KINDS[table]]
            entry["tables"] += 1
            result = compare_tables(old_tables[key], new_tables[key])
            if result is None:
                entry["index"] += 1
                continue
            largest, relative, count, up, down, example = result
            if not count:
                continue
            entry["changed"] += 1
            entry["entries"] += count
            entry["up"] += up
            entry["down"] += down
            entry["abs"].append(largest)
            entry["rel"].append(relative)
            entry["worst"].append((largest, relative, cell, format_arc(pin, arc), table, example[1], example[2]))

    print(f"\ntiming arcs: {arc_count[0]} and {arc_count[1]} (pin, related pin, type, sense)")
    for label, arcs in (("only in the first", arcs_only[0]), ("only in the second", arcs_only[1])):
        if arcs:
            print(f"  {label}: {len(arcs)}")
            for cell, pin, related, kind, sense in arcs[:top]:
                print(f"    {cell} {pin} from {related} ({kind}/{sense})")
            if len(arcs) > top:
                print(f"    ... and {len(arcs) - top} more")

    print("\ntables of the arcs in both (change of a table: its entry that moves most)")
    print(f"  {'kind':<11} {'tables':>6} {'changed':>7} {'index':>5} {'entries up/down':>15} "
          f"{'abs median':>10} {'abs max':>8} {'rel median':>10} {'rel max':>8}   (index: tables "
          "whose index moved, not compared)")
    for kind in ("delay", "transition", "constraint"):
        entry = stats[kind]
        if not entry["tables"]:
            continue
        absolute, relative = entry["abs"] or [0.0], entry["rel"] or [0.0]
        print(f"  {kind:<11} {entry['tables']:>6} {entry['changed']:>7} {entry['index']:>5} "
              f"{str(entry['up']) + '/' + str(entry['down']):>15} {statistics.median(absolute):>10.5f} "
              f"{max(absolute):>8.5f} {100 * statistics.median(relative):>9.2f}% {100 * max(relative):>7.2f}%")
    for kind in ("delay", "transition", "constraint"):
        worst = sorted(stats[kind]["worst"], reverse=True)[:top]
        if worst:
            print(f"  largest {kind} changes:")
            for largest, relative, cell, arc, table, a, b in worst:
                share = f"{100 * abs(b - a) / abs(a):.1f}%" if abs(a) >= RELATIVE_FLOOR else "near 0"
                print(f"    {largest:.5f} ({share})  {cell} {arc} {table}: {a:g} -> {b:g}")

    # Capacitance ranges: a timer may load a net with the high end of each range for late paths and the
    # low end for early ones
    for attr in ("rise_capacitance_range", "fall_capacitance_range"):
        changes = [(cell, path, numbers(a), numbers(b)) for cell, path, a, b in attr_changes.get(attr, [])
                   if a != "(none)" and b != "(none)"]
        if not changes:
            continue
        low = [(b[0] - a[0]) / a[0] for _, _, a, b in changes if a[0]]
        high = [(b[1] - a[1]) / a[1] for _, _, a, b in changes if a[1]]
        flat = sum(1 for _, _, a, _ in changes if a[0] == a[1])
        print(f"\n{attr}: {len(changes)} pins differ ({flat} of them a single value in the first); "
              f"low end {100 * statistics.median(low):+.1f}% median, {100 * min(low):+.1f}% at most; "
              f"high end {100 * statistics.median(high):+.1f}% median, {100 * max(high):+.1f}% at most")
        cell, path, a, b = max(changes, key=lambda change: change[3][1] / change[2][1] if change[2][1] else 0)
        print(f"  highest rise: {cell} {path.rsplit('.', 1)[0]}: ({a[0]:g}, {a[1]:g}) -> ({b[0]:g}, {b[1]:g})")

    print(f"\nother attributes that differ: {sum(len(v) for v in attr_changes.values())} "
          f"in {len(attr_changes)} names (power groups not compared)")
    for attr, changes in sorted(attr_changes.items(), key=lambda item: -len(item[1])):
        cell, path, a, b = changes[0]
        print(f"  {attr:<24} {len(changes):>5}  e.g. {cell} {path}: {a!r} -> {b!r}")


#
# LEF
#

BLOCK = re.compile(r"^(LAYER|VIA|VIARULE|MACRO|SITE|UNITS|PROPERTYDEFINITIONS)\b\s*(\S*)", re.I)


def lef_blocks(lines):
    """The top-level block of each line: LAYER Metal2, MACRO sg13g2_inv_1, or between two blocks."""
    labels, block, name = [], "in the header", None
    for line in lines:
        match = BLOCK.match(line)
        if match:
            block, name = "in " + " ".join(match.groups()).strip(), match.group(2) or match.group(1)
        labels.append(block)
        if name and line.split() == ["END", name]:
            block, name = f"after {block[3:]}", None
    return labels


def report_lef(old_name, new_name, limit=80):
    old, new = read_text(old_name).splitlines(), read_text(new_name).splitlines()
    print(f"LEF: {old_name}\n vs: {new_name}")
    blocks = lef_blocks(old)
    removed = added = 0
    shown = []
    matcher = difflib.SequenceMatcher(None, old, new, autojunk=False)
    for tag, i1, i2, j1, j2 in matcher.get_opcodes():
        if tag == "equal":
            continue
        removed += i2 - i1
        added += j2 - j1
        block = blocks[min(i1, len(blocks) - 1)] if blocks else "in the header"
        shown.append(f"@@ line {i1 + 1} of the first, {j1 + 1} of the second, {block}")
        shown += [f"- {line}" for line in old[i1:i2]] + [f"+ {line}" for line in new[j1:j2]]
    print(f"lines: {len(old)} and {len(new)}; {removed} only in the first, {added} only in the second")
    for line in shown[:limit]:
        print(f"  {line}")
    if len(shown) > limit:
        print(f"  ... and {len(shown) - limit} more lines of difference")


#
# Timing of the design on the two revisions
#

def read_timing(folder):
    """Summary and paths of every revision, mode and corner: {(views, mode, corner): (summary, paths)}."""
    runs = {}
    for views in REVISIONS:
        for mode in MODES:
            for corner in CORNERS:
                name = Path(folder) / f"timing_{views}_{mode}_{corner}.txt"
                summary, paths = None, []
                for line in read_text(name).splitlines():
                    tag, _, fields = line.partition(": ")
                    if tag in ("view timing", "view path"):
                        values = dict(field.split("=", 1) for field in fields.split())
                        if tag == "view timing":
                            summary = values
                        else:
                            paths.append(values)
                if summary is None:
                    fail(f"{name} has no summary line")
                if (summary["views"], summary["mode"], summary["corner"]) != (views, mode, corner):
                    fail(f"{name} times {summary['views']} {summary['mode']} {summary['corner']}")
                runs[(views, mode, corner)] = (summary, paths)
    return runs


def report_table(folder):
    runs = read_timing(folder)
    first = runs[("platform", "func", "slow")][0]
    second = runs[("kit", "func", "slow")][0]
    print(f"Worst slack, ns: platform cells {first['cells']} against kit cells {second['cells']} "
          f"(SRAM {first['srams']} / {second['srams']}); difference is kit less platform")
    print(f"{'mode':<8} {'corner':<6} {'platform setup/hold':>20} {'kit setup/hold':>16} {'difference':>16}")
    tns = []
    for mode in MODES:
        for corner in CORNERS:
            a, b = runs[("platform", mode, corner)][0], runs[("kit", mode, corner)][0]
            pair = [float(x[f"{check}_ws"]) for x in (a, b) for check in ("setup", "hold")]
            print(f"{mode:<8} {corner:<6} {pair[0]:>+10.3f}/{pair[1]:<+9.3f} {pair[2]:>+7.3f}/{pair[3]:<+8.3f} "
                  f"{pair[2] - pair[0]:>+7.3f}/{pair[3] - pair[1]:+.3f}")
            for views, x in (("platform", a), ("kit", b)):
                for check in ("setup", "hold"):
                    if float(x[f"{check}_tns"]) != 0:
                        tns.append(f"{views} {mode} {corner} {check} {x[f'{check}_tns']}")
    print("TNS: " + ("; ".join(tns) if tns else "0.000 everywhere, on both"))


def report_paths(folder, count=5):
    """The worst endpoints of either revision, paired by endpoint: how slack and delays move."""
    runs = read_timing(folder)
    print(f"Worst {count} endpoints of each revision paired by endpoint (ns, kit less platform): slack, "
          "arrival at the endpoint,\ndata path (arrival less launch), launch (startpoint arrival) and required time")
    for check, corner in (("setup", "slow"), ("hold", "fast"), ("setup", "typ"), ("hold", "typ")):
        for mode in MODES:
            lists = [[p for p in runs[(views, mode, corner)][1] if p["check"] == check] for views in REVISIONS]
            found = [{p["end"]: p for p in paths} for paths in lists]
            ends = list(dict.fromkeys([p["end"] for p in lists[0][:count]] + [p["end"] for p in lists[1][:count]]))
            print(f"\n{mode} {check} at {corner}")
            print(f"  {'platform':>8} {'kit':>7} {'slack':>7} {'arrival':>7} {'data':>7} {'launch':>7} "
                  f"{'required':>8}  endpoint (startpoint)")
            moves = []
            for end in ends:
                a, b = found[0].get(end), found[1].get(end)
                if a is None or b is None:
                    missing = "platform" if a is None else "kit"
                    print(f"  {end}: not among the {len(lists[REVISIONS.index(missing)])} listed on {missing}")
                    continue
                d = {k: float(b[k]) - float(a[k]) for k in ("slack", "arrival", "launch", "required")}
                data = d["arrival"] - d["launch"]
                moves.append(d["arrival"])
                start = a["start"] if a["start"] == b["start"] else f"{a['start']} / {b['start']}"
                print(f"  {float(a['slack']):>+8.3f} {float(b['slack']):>+7.3f} {d['slack']:>+7.3f} "
                      f"{d['arrival']:>+7.3f} {data:>+7.3f} {d['launch']:>+7.3f} {d['required']:>+8.3f}  "
                      f"{end} ({start})")
            if moves:
                print(f"  arrival moves by {min(moves):+.3f} to {max(moves):+.3f} ns, "
                      f"median {statistics.median(moves):+.3f}, over {len(moves)} endpoints")


def main(argv):
    usage = __doc__.split("\n\n")[1]
    if len(argv) < 2:
        fail("usage:\n" + usage)
    command, args = argv[1], argv[2:]
    if command == "liberty" and len(args) == 2:
        report_liberty(*args)
    elif command == "lef" and len(args) == 2:
        report_lef(*args)
    elif command == "table" and len(args) == 1:
        report_table(*args)
    elif command == "paths" and len(args) in (1, 2):
        report_paths(args[0], *(int(x) for x in args[1:]))
    else:
        fail("usage:\n" + usage)


if __name__ == "__main__":
    main(sys.argv)

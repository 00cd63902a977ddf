#!/usr/bin/env python3
"""Clock nets of a later metal-only layout against a reference layout: the same pins and the same wiring.

Each clock net's connected pins, and its routed wiring (regular and special) as pieces of wire, vias and patches,
must be the same in both DEFs. A clock net in one file and not in the other, or marked USE CLOCK in one only, is a
difference too. Exit 0 when no clock net differs, 1 when one does, and 2 when a DEF cannot be read.
"""

import argparse
import collections
import re
import sys

NAME = "clock wiring"

# A clock net is a net marked USE CLOCK, or one that connects a clock pin (CLK, GCLK, *_CLK, a latch's GATE).
# A net on the clock input of a buffer, inverter, delay cell or multiplexer that drives a clock net is one too.
CLOCK_PIN = re.compile(r"^(CLK|GCLK|\w+_CLK)$")
LATCH = re.compile(r"^sg13g2_dl[hl]")
LATCH_PIN = ("GATE", "GATE_N")
TREE_CELL = re.compile(r"^sg13g2_(buf_|inv_|dlygate|mux2_|mux4_)")
TREE_OUTPUTS = ("X", "Y")
TREE_INPUTS = ("A", "A0", "A1", "A2", "A3")

# Keywords that start wiring, and the shaping words of a wiring piece
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
SHAPING = {"SHAPE", "STYLE", "MASK", "TAPER", "TAPERRULE"}
SPECIAL_SHAPES = {"RECT", "POLYGON", "VIA"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SHOWN = 3


class DefError(Exception):
    pass


class Layout:
    """Every net's pins and USE, and where each net's statement lies in the file, read later for clock nets."""

    def __init__(self, path):
        self.path = path
        self.masters = {}
        self.nets = {}
        self.special = {}


def statement_name(text):
    words = text.split()
    if len(words) < 2 or words[0] != b"-":
        raise DefError(f"unread statement: {text[:80].decode(errors='replace')}")
    return words[1].decode().replace("\\", "")


CONNECTION = re.compile(rb"\(\s*(\S+)\s+(\S+)[^()]*\)")
USE = re.compile(rb"\+\s*USE\s+(\w+)")


def read_layout(path):
    layout = Layout(path)
    seen = set()
    with open(path, "rb") as handle:
        offset = 0
        for line in handle:
            offset += len(line)
            if line.startswith(b"COMPONENTS "):
                offset = read_components(layout, handle, offset, int(line.split()[1]))
                seen.add("COMPONENTS")
            elif line.startswith(b"NETS "):
                offset = read_nets(layout.nets, handle, offset, int(line.split()[1]), b"END NETS")
                seen.add("NETS")
            elif line.startswith(b"SPECIALNETS "):
                offset = read_nets(layout.special, handle, offset, int(line.split()[1]), b"END SPECIALNETS")
    for section in ("COMPONENTS", "NETS"):
        if section not in seen:
            raise DefError(f"no {section} section")
    return layout


def read_components(layout, handle, offset, declared):
    pending = b""
    count = 0
    for line in handle:
        offset += len(line)
        if line.startswith(b"END COMPONENTS"):
            if pending.strip() or count != declared:
                raise DefError(f"COMPONENTS declares {declared} and holds {count}")
            return offset
        pending += line
        if line.rstrip().endswith(b";"):
            words = pending.split()
            if len(words) < 3 or words[0] != b"-":
                raise DefError(f"unread component: {pending[:80].decode(errors='replace')}")
            layout.masters[words[1].decode().replace("\\", "")] = words[2].decode()
            count += 1
            pending = b""
    raise DefError("no END COMPONENTS")


def read_nets(nets, handle, offset, declared, end):
    """Pins, USE and the byte range of each net statement; the wiring is parsed only for clock nets."""
    count = 0
    head = None
    begin = None
    use = None
    pins_done = False
    for line in handle:
        start = offset
        offset += len(line)
        text = line.strip()
        if not text or text.startswith(b"#"):
            continue
        if line.startswith(end):
            if head is not None:
                raise DefError(f"{end.decode()} follows an unended net")
            if count != declared:
                raise DefError(f"{end.decode()[4:]} declares {declared} and holds {count}")
            return offset
        if head is None:
            if not text.startswith(b"- "):
                raise DefError(f"unread net line: {text[:80].decode(errors='replace')}")
            head, begin, use, pins_done = b"", start, None, False
        if not pins_done:
            head += b" " + text
            if b"+" in text or text.endswith(b";"):
                pins_done = True
        if b"USE" in text:
            found = USE.search(text)
            use = found.group(1).decode() if found else use
        if text.endswith(b";"):
            name = statement_name(head)
            connections = head.split(b"+", 1)[0].rstrip(b" ;")
            pins = [(instance.decode().replace("\\", ""), pin.decode())
                    for instance, pin in CONNECTION.findall(connections)]
            if name in nets:
                raise DefError(f"net {name} is defined twice")
            nets[name] = (pins, use, begin, offset)
            count += 1
            head = None
    raise DefError(f"no {end.decode()}")


def clock_nets(layout):
    """Names of the clock nets, and the names of those marked USE CLOCK."""
    marked = {name for name, (_, use, _, _) in layout.nets.items() if use == "CLOCK"}
    pin_net = {}
    found = set()
    for name, (pins, _, _, _) in layout.nets.items():
        for instance, pin in pins:
            master = layout.masters.get(instance, "")
            if TREE_CELL.match(master):
                pin_net[(instance, pin)] = name
            if instance != "PIN" and (CLOCK_PIN.match(pin) or (LATCH.match(master) and pin in LATCH_PIN)):
                found.add(name)
    # Up the tree from every clock net through the cells that pass the clock on
    queue = list(found | marked)
    nets = set(queue)
    while queue:
        name = queue.pop()
        for instance, pin in layout.nets[name][0]:
            if pin not in TREE_OUTPUTS or not TREE_CELL.match(layout.masters.get(instance, "")):
                continue
            for source in TREE_INPUTS:
                upper = pin_net.get((instance, source))
                if upper is not None and upper not in nets:
                    nets.add(upper)
                    queue.append(upper)
    return nets, marked


def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def wiring(statement, name):
    """The wiring of one net statement as a count of pieces, each a tuple of plain words."""
    words = tokens(statement)
    pieces = collections.Counter()
    at = 0
    # Skip the name and the connections, up to the first '+' outside brackets
    depth = 0
    while at < len(words) and not (words[at] == "+" and depth == 0):
        depth += {"(": 1, ")": -1}.get(words[at], 0)
        at += 1
    layer = None
    kind = None
    shaping = ()
    point = None
    mask = ()

    def number(word):
        try:
            return int(word)
        except ValueError:
            raise DefError(f"net {name}: '{word}' is not a number")

    def read_point(at):
        """A point ( x y [ext] ), with '*' for the previous value."""
        values = []
        at += 1
        while at < len(words) and words[at] != ")":
            values.append(words[at])
            at += 1
        if at >= len(words) or len(values) not in (2, 3):
            raise DefError(f"net {name}: unread point")
        previous = point or (None, None)
        x = previous[0] if values[0] == "*" else number(values[0])
        y = previous[1] if values[1] == "*" else number(values[1])
        if x is None or y is None:
            raise DefError(f"net {name}: '*' with no previous point")
        return (x, y) + tuple(number(value) for value in values[2:]), at + 1

    while at < len(words):
        word = words[at]
        if word == ";":
            at += 1
            continue
        if word == "+":
            key = words[at + 1] if at + 1 < len(words) else ""
            if key in WIRING:
                kind = key
                at += 2
                if key == "SHIELD":
                    at += 1
                layer, shaping, point, mask = words[at], (), None, ()
                at += 1
                continue
            if key in SHAPING and layer is not None:
                shaping += (key, words[at + 2])
                at += 3
                continue
            if key in SPECIAL_SHAPES:
                end = at + 2
                while end < len(words) and words[end] not in ("+", ";"):
                    end += 1
                pieces[(key,) + tuple(words[at + 2:end])] += 1
                layer = None
                at = end
                continue
            # Any other property ends the wiring: skip its words
            layer = None
            at += 2
            while at < len(words) and words[at] not in ("+", ";"):
                at += 1
            continue
        if layer is None:
            raise DefError(f"net {name}: '{word}' outside wiring")
        if word == "NEW":
            if kind is None:
                raise DefError(f"net {name}: NEW before any wiring")
            layer, shaping, point, mask = words[at + 1], (), None, ()
            at += 2
            continue
        if word == "(":
            new, at = read_point(at)
            if point is not None:
                ends = tuple(sorted((point, new)))
                pieces[("wire", layer) + shaping + mask + ends] += 1
                mask = ()
            elif at >= len(words) or words[at] in ("NEW", "+", ";"):
                pieces[("point", layer) + shaping + mask + (new,)] += 1
            point = new
            continue
        if word == "MASK":
            mask = ("MASK", words[at + 1])
            at += 2
            continue
        if word == "RECT":
            if point is None or at + 6 >= len(words) or words[at + 1] != "(" or words[at + 6] != ")":
                raise DefError(f"net {name}: unread RECT")
            pieces[("rect", layer) + shaping + mask + (point,) + tuple(map(number, words[at + 2:at + 6]))] += 1
            mask = ()
            at += 7
            continue
        if word == "VIRTUAL":
            if point is None or at + 1 >= len(words) or words[at + 1] != "(":
                raise DefError(f"net {name}: unread VIRTUAL")
            new, at = read_point(at + 1)
            pieces[("virtual", layer) + (point, new)] += 1
            point = new
            continue
        if point is None:
            # A width, taper rule or style value between the layer and the first point
            if word in ("TAPER",):
                shaping += (word,)
            elif word in ("TAPERRULE", "STYLE"):
                shaping += (word, words[at + 1])
                at += 1
            else:
                shaping += (number(word),)
            at += 1
            continue
        # A via at the current point; the wiring goes on from it on the via's other layer
        orient = ()
        if at + 1 < len(words) and words[at + 1] in ORIENTS:
            orient = (words[at + 1],)
        pieces[("via", layer) + shaping + mask + (point, word) + orient] += 1
        mask = ()
        layer = f"{layer} {word}"
        at += 2 if orient else 1
    return pieces


def net_wiring(layout, names):
    """Wiring of the named nets, regular and special, read from their byte ranges in order."""
    spans = [(begin, end, name, layout.nets) for name in names if name in layout.nets
             for _, _, begin, end in [layout.nets[name]]]
    spans += [(begin, end, name, layout.special) for name in names if name in layout.special
              for _, _, begin, end in [layout.special[name]]]
    result = {name: collections.Counter() for name in names}
    with open(layout.path, "rb") as handle:
        for begin, end, name, source in sorted(spans, key=lambda span: span[0]):
            handle.seek(begin)
            text = handle.read(end - begin).decode(errors="replace")
            prefix = ("special",) if source is layout.special else ()
            try:
                found = wiring(text, name)
            except IndexError:
                raise DefError(f"net {name}: the statement ends inside a wiring piece")
            for piece, count in found.items():
                result[name][prefix + piece] += count
    return result


def counted(count):
    return f"{count} piece" if count == 1 else f"{count} pieces"


def show(piece):
    return " ".join(str(value) for value in piece)


def listed(items):
    items = sorted(items)
    text = ", ".join(items[:SHOWN])
    return text + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="DEF of the released layout")
    parser.add_argument("--candidate", required=True, help="DEF of the later layout")
    args = parser.parse_args()

    try:
        reference = read_layout(args.reference)
        candidate = read_layout(args.candidate)
        clocks = {}
        for label, layout in (("reference", reference), ("candidate", candidate)):
            clocks[label] = clock_nets(layout)
        names = sorted(clocks["reference"][0] | clocks["candidate"][0])
        wires = {"reference": net_wiring(reference, names), "candidate": net_wiring(candidate, names)}
    except (OSError, ValueError, IndexError, DefError) as error:
        print(f"FAIL {NAME}: cannot read the inputs: {error}")
        return 2
    if not names:
        print(f"FAIL {NAME}: no clock net in either file")
        return 2

    for label in ("reference", "candidate"):
        nets, marked = clocks[label]
        print(f"{label}: {len(nets)} clock nets, {len(marked)} marked USE CLOCK, {len(nets - marked)} found by "
              f"their pins only")
    print(f"clock nets compared: {len(names)}")

    differ = 0
    for name in names:
        lines = []
        present = [label for label, layout in (("reference", reference), ("candidate", candidate))
                   if name in layout.nets or name in layout.special]
        if len(present) == 1:
            lines.append(f"net {name}: only in the {present[0]}")
        else:
            marks = [label for label in ("reference", "candidate") if name in clocks[label][1]]
            if len(marks) == 1:
                lines.append(f"net {name}: marked USE CLOCK in the {marks[0]} only")
            old = collections.Counter(reference.nets.get(name, ((),))[0])
            new = collections.Counter(candidate.nets.get(name, ((),))[0])
            if old != new:
                lines.append(f"net {name}: pins only in the reference: "
                             f"{listed(f'{i}/{p}' for i, p in old - new) or 'none'}; only in the candidate: "
                             f"{listed(f'{i}/{p}' for i, p in new - old) or 'none'}")
            old, new = wires["reference"][name], wires["candidate"][name]
            if old != new:
                gone, added = old - new, new - old
                lines.append(f"net {name}: wiring: {counted(sum(gone.values()))} only in the reference "
                             f"({listed(show(piece) for piece in gone) or 'none'}), {sum(added.values())} only in "
                             f"the candidate ({listed(show(piece) for piece in added) or 'none'})")
        if lines:
            differ += 1
            for line in lines:
                print(line)
    if differ:
        print(f"FAIL {NAME}: {differ} of {len(names)} nets differ")
        return 1
    print(f"PASS {NAME}: {len(names)} nets unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Faulty copy of a timing model: one output's late delays shortened, or one input's hold check removed."""

import argparse
import re
import sys


def block_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at or after start."""
    depth = 0
    for at in range(text.index("{", start), len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
    raise ValueError("unbalanced braces")


def pin_span(text, pin):
    match = re.search(rf'pin\s*\(\s*"{re.escape(pin)}"\s*\)', text)
    if not match:
        raise ValueError(f"no pin {pin}")
    return match.start(), block_end(text, match.start())


def timing_groups(text, start, end):
    at = start
    while True:
        found = text.find("timing()", at, end)
        if found < 0:
            return
        close = block_end(text, found)
        yield found, close
        at = close


def scale_late(text, pin, factor):
    """Late groups are the clock-to-output groups without an sdf_cond."""
    start, end = pin_span(text, pin)
    for first, last in timing_groups(text, start, end):
        group = text[first:last]
        if "rising_edge" not in group or "sdf_cond" in group:
            continue
        def scaled(match):
            values = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number[0]) * factor:.5f}", match[2])
            return match[1] + values
        edited = re.sub(r"(cell_(?:rise|fall)\(\w+\)\s*\{\s*values\()([^;]*)", scaled, group)
        if edited == group:
            break
        return text[:first] + edited + text[last:]
    raise ValueError(f"{pin} has no late clock-to-output group")


def drop_check(text, pin, kind):
    start, end = pin_span(text, pin)
    for first, last in timing_groups(text, start, end):
        if re.search(rf"timing_type\s*:\s*{kind}\s*;", text[first:last]):
            return text[:first] + text[last:]
    raise ValueError(f"{pin} has no {kind} group")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale-late", nargs=2, metavar=("PIN", "FACTOR"))
    parser.add_argument("--drop", nargs=2, metavar=("PIN", "TIMING_TYPE"))
    options = parser.parse_args()
    with open(options.model) as handle:
        text = handle.read()
    try:
        if options.scale_late:
            text = scale_late(text, options.scale_late[0], float(options.scale_late[1]))
        if options.drop:
            text = drop_check(text, *options.drop)
    except ValueError as error:
        print(f"make_fault: {error}")
        return 1
    with open(options.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

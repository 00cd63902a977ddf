#!/usr/bin/env python3
"""Setup and hold slack of a sign-off run, in each mode at each corner, as a table."""

import json
import re
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: slack_table.py REPORT.json", file=sys.stderr)
        return 2
    try:
        with open(sys.argv[1]) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"slack_table: cannot read {sys.argv[1]}: {error}", file=sys.stderr)
        return 1

    table = {}
    for name, value in figures.items():
        match = re.match(r"^(setup|hold)_slack_([a-z]+)_(.+)_ns$", name)
        if match:
            kind, mode, corner = match.groups()
            table.setdefault((mode, corner), {})[kind] = value
    if not table:
        print(f"slack_table: no slack figures in {sys.argv[1]}", file=sys.stderr)
        return 1

    print(f"{'mode':<8} {'corner':<18} {'setup ns':>9} {'hold ns':>9}")
    for (mode, corner), values in sorted(table.items()):
        setup = values.get("setup")
        hold = values.get("hold")
        print(f"{mode:<8} {corner:<18} {setup if setup is not None else '-':>9} {hold if hold is not None else '-':>9}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Design description of a patched copy of the tree.

Every file that the copy holds is named by its path in the copy, and each bench run reads its
test cases from the copy's tests/cases. Paths stay relative to the project's root, as sign-off
and make read them from there.
"""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the patched copy's design.json")
    parser.add_argument("tree", help="the copy's folder, as seen from the project's root")
    args = parser.parse_args()

    tree = Path(args.tree)
    design = json.loads(Path(args.design).read_text(encoding="utf-8"))

    def moved(path):
        copy = tree / path
        if not copy.exists():
            sys.exit(f"eco_design: {path} is not in {tree}")
        return copy.as_posix()

    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench.get("data", [])]
    cases = (tree / "tests" / "cases").as_posix() + "/"
    bench["plusargs"] = [
        {"name": run.lstrip("+"), "plusargs": f"{run} +cases={cases}"} for run in bench["plusargs"]
    ]
    design["model"] = moved(design["model"])

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env bash
# Planted faults for scripts/shift_toggles.py: the shift-mode power run as given must pass, and copies of its
# output with a low-toggling window, a window over the chain fill, an unreadable or a missing activity must fail.
#
#   tests/faults/shift_toggles/run.sh SHIFT_POWER_DIR scan_chains.txt

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
if [ $# -ne 2 ]; then
    echo "usage: $0 SHIFT_POWER_DIR scan_chains.txt" >&2
    exit 2
fi
power=$(realpath "$1")
chains=$(realpath "$2")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

# name, output folder, expected exit, text the output must hold
expect() {
    local name=$1 folder=$2 wanted=$3 text=$4
    python3 "$root/scripts/shift_toggles.py" "$folder" --chains "$chains" > "$work/$name.txt" 2>&1
    local status=$?
    if [ $status -eq "$wanted" ] && grep -qF -- "$text" "$work/$name.txt"; then
        passed=$((passed + 1))
        echo "PASS $name: exit $status, $(grep -F -- "$text" "$work/$name.txt" | head -1)"
    else
        failed=$((failed + 1))
        tail -5 "$work/$name.txt"
        echo "FAIL $name: exit $status, expected exit $wanted and '$text'"
    fi
}

# A copy of the activity folder; the simulation program is linked, not copied
copy() {
    mkdir -p "$work/$1/activity"
    for file in activity.tcl run.log run.log.cmd flat.sv; do
        cp "$power/activity/$file" "$work/$1/activity/"
    done
    ln -s "$power/activity/obj" "$work/$1/activity/obj"
}

expect unchanged "$power" 0 "PASS shift toggles"

# Every scan flop output toggles a quarter as often
copy quarter
python3 - "$chains" "$work/quarter/activity/activity.tcl" <<'EOF'
import re
import sys

flops = {line.split()[2] for line in open(sys.argv[1]) if line.strip() and not line.startswith("#")}
path = sys.argv[2]
lines = []
for line in open(path):
    match = re.match(r'^(set "::so::activity\((.+)\.Q\)" \{)(\S+)( .*)$', line)
    if match and re.sub(r"\\(.)", r"\1", match.group(2)) in flops:
        line = f"{match.group(1)}{float(match.group(3)) / 4:.6g}{match.group(4)}\n"
    lines.append(line)
open(path, "w").writelines(lines)
EOF
expect quarter "$work/quarter" 1 "is below 49.0%"

# The window moved back by its own length, onto the cycles that fill the chains
copy fill
python3 - "$work/fill/activity/run.log" <<'EOF'
import sys

path = sys.argv[1]
text = open(path).read().splitlines()
figures = {line.split()[1]: float(line.split()[2]) for line in text if line.startswith("FIGURE shift_")}
length = figures["shift_end_ns"] - figures["shift_start_ns"]
moved = [f"FIGURE {line.split()[1]} {float(line.split()[2]) - length:.1f}" if line.startswith("FIGURE shift_") else line
         for line in text]
open(path, "w").write("\n".join(moved) + "\n")
EOF
expect fill "$work/fill" 1 "FAIL shift toggles: minimum"

# Rates that are not numbers
copy unreadable
sed -i 's/^\(set "::so::activity(clk)" {\)[^ ]*/\1fast/' "$work/unreadable/activity/activity.tcl"
expect unreadable "$work/unreadable" 1 "unreadable rate"

# No activity at all
copy missing
rm "$work/missing/activity/activity.tcl"
expect missing "$work/missing" 1 "no activity file"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# Planted faults for scripts/hold_flop.py: release 1.4's spare list and final DEF as given must stop with no
# qualifying flop, copies with spare flops moved onto qualifying clock gates must choose the right flop, and copies
# where the list disagrees with the layout or cannot be read must be refused.
#
#   tests/faults/hold_flop/run.sh spare_cells.txt FINAL.def
#
# The copies are written to a temporary folder (under TMPDIR), about 95 MB for each DEF. The list writer's enable
# of each clock gate is read with the kit's LEFs through FLOW_HOME.

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
if [ $# -ne 2 ]; then
    echo "usage: $0 spare_cells.txt FINAL.def" >&2
    exit 2
fi
spares=$(realpath "$1")
def=$(realpath "$2")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

# name, list, DEF, expected exit, text the output must hold
expect() {
    local name=$1 list=$2 layout=$3 wanted=$4 text=$5
    python3 "$root/scripts/hold_flop.py" --spares "$list" --def "$layout" > "$work/$name.txt" 2>&1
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

# Unchanged inputs: release 1.4 has no spare flop on a qualifying leaf
expect unchanged "$spares" "$def" 1 "STOP no spare flop sits on a qualifying leaf"

# Copies, each with the line that the query must print:
#   ctrl_gate      the first spare flop on a u_command_gate clone (else the first flop off RUN) moved onto a
#                  u_ctrl_gate clone, in the DEF and in the list alike: that flop, no mux
#   both_gates     as ctrl_gate, and a second such flop moved onto a u_core_response_gate clone: still the first
#   response_gate  both flops moved onto u_core_response_gate clones: the one nearer the CTRL flops, with the mux
#   list_only      the first RUN-enabled flop put on the u_ctrl_gate clone in the list only, the RUN count matched
#   cut_row        a flop row of the list cut short
python3 - "$root/scripts" "$spares" "$def" "$work" > "$work/copies.txt" 2>&1 <<'EOF'
import re
import sys

sys.path.insert(0, sys.argv[1])
from check_spares import FLOP, default_lefs, read_def, read_lefs, spare_kind  # noqa: E402
from spare_list import COLUMNS, enable_of  # noqa: E402

spares, source, work = sys.argv[2], sys.argv[3], sys.argv[4]
cells = read_lefs(default_lefs())
layout = read_def(source, cells, all_nets=True)


def clone(gate):
    found = sorted(name for name, (master, _, _, _) in layout.components.items()
                   if re.match(r"^" + re.escape(gate) + r"\.u_cell(_leaf\d+)?$", name) and master == "sg13g2_slgcp_1")
    if not found or layout.pin_nets.get((found[0], "GCLK")) is None:
        sys.exit(f"no clone of {gate} with a GCLK net in the DEF")
    enable = enable_of(found[0], layout, cells)
    if enable is None:
        sys.exit(f"{found[0]} has no traceable enable")
    return found[0], enable


ctrl_gate = clone("u_lite.u_ctrl_gate")
response_gate = clone("u_lite.u_core_response_gate")

lines = open(spares).read().splitlines(keepends=True)
column = {name: index for index, name in enumerate(COLUMNS)}
rows = {}
for number, line in enumerate(lines):
    fields = line.split()
    if len(fields) == len(COLUMNS) and fields[0].startswith("spare_x") and spare_kind(fields[0])[1] == FLOP:
        rows[fields[0]] = (number, fields)
off_run = [name for name, (_, fields) in rows.items() if fields[column["enable"]] != "RUN"]
on_run = [name for name, (_, fields) in rows.items() if fields[column["enable"]] == "RUN"]
command = [name for name in off_run if rows[name][1][column["clock_gate"]].startswith("u_lite.u_command_gate.")]
picked = (command + [name for name in off_run if name not in command])[:2]
if len(picked) < 2 or not on_run:
    sys.exit("the list needs two flops off RUN and one on it")


def relabel(moves, run_change=0):
    copy = list(lines)
    for name, (gate, enable) in moves.items():
        number, fields = rows[name]
        fields = list(fields)
        fields[column["clock_gate"]] = gate
        fields[column["enable"]] = enable
        copy[number] = "  ".join(fields) + "\n"
    for index, line in enumerate(copy):
        count = re.match(r"^(# \d+ clusters, \d+ cells, \d+ flops \()(\d+)( on RUN\).*)$", line, re.S)
        if count and run_change:
            copy[index] = count.group(1) + str(int(count.group(2)) + run_change) + count.group(3)
    return copy


def move(target, moves):
    """A DEF copy with each flop's CLK taken off its net and put on its new gate's GCLK net."""
    edits = [(re.compile(r"\(\s*" + re.escape(name) + r"\s+CLK\s*\)\s*"),
              re.compile(r"(\(\s*" + re.escape(gate) + r"\s+GCLK\s*\)\s*)"), name) for name, (gate, _) in moves.items()]
    counts = {name: [0, 0] for name in moves}
    with open(source) as original, open(target, "w") as out:
        section = False
        for line in original:
            if line.startswith("NETS "):
                section = True
            elif line.startswith("END NETS"):
                section = False
            elif section:
                for pin, gclk, name in edits:
                    line, taken = pin.subn("", line)
                    line, added = gclk.subn(lambda match: match.group(1) + f"( {name} CLK ) ", line)
                    counts[name][0] += taken
                    counts[name][1] += added
            out.write(line)
    for name, (taken, added) in counts.items():
        if (taken, added) != (1, 1):
            sys.exit(f"moving {name}/CLK: {taken} pins taken and {added} added, not 1 and 1")


def ctrl_distance(name):
    _, x, y, _ = layout.components[name]
    return min(abs(x - other_x) + abs(y - other_y) for other, (_, other_x, other_y, _) in layout.components.items()
               if re.match(r"^u_lite\.ctrl\[\d+\]", other))


first, second = picked
cases = {"ctrl_gate": {first: ctrl_gate},
         "both_gates": {first: ctrl_gate, second: response_gate},
         "response_gate": {first: response_gate, second: response_gate}}
for case, moves in cases.items():
    open(f"{work}/{case}.list", "w").writelines(relabel(moves))
    move(f"{work}/{case}.def", moves)
    ctrl = [name for name, (gate, _) in moves.items() if gate == ctrl_gate[0]]
    chosen = ctrl[0] if ctrl else min(moves, key=lambda name: (ctrl_distance(name), name))
    gate, enable = moves[chosen]
    print(f"case {case} flop {chosen} gate {gate} enable {enable} mux {'no' if ctrl else 'yes'}")

relabeled = on_run[0]
open(f"{work}/list_only.list", "w").writelines(relabel({relabeled: ctrl_gate}, -1))
print(f"case list_only {relabeled}: the list has clock gate {ctrl_gate[0]}")
cut = list(lines)
number, fields = rows[relabeled]
cut[number] = "  ".join(fields[:6]) + "\n"
open(f"{work}/cut_row.list", "w").writelines(cut)
print(f"moved {first} and {second}, relabeled {relabeled}")
EOF
if [ $? -ne 0 ]; then
    cat "$work/copies.txt"
    echo "FAIL the copies could not be made"
    exit 1
fi
echo "copies: $(grep '^moved ' "$work/copies.txt")"

for case in ctrl_gate both_gates response_gate; do
    expect $case "$work/$case.list" "$work/$case.def" 0 "$(sed -n "s/^case $case //p" "$work/copies.txt")"
done
expect list_only "$work/list_only.list" "$def" 2 "$(sed -n 's/^case list_only //p' "$work/copies.txt")"
expect cut_row "$work/cut_row.list" "$def" 2 "cannot read the inputs"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

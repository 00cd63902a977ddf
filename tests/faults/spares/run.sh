#!/usr/bin/env bash
# Planted spare cell faults: the final DEF as given must pass scripts/check_spares.py, and each bad copy must fail it.
#
#   tests/faults/spares/run.sh FINAL.def
#
# The copies are written to a temporary folder (under TMPDIR), about 95 MB each.

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
if [ $# -ne 1 ]; then
    echo "usage: $0 FINAL.def" >&2
    exit 2
fi
def=$(realpath "$1")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

check() {
    python3 "$root/scripts/check_spares.py" --def "$1" > "$2" 2>&1
}

# Unchanged layout
check "$def" "$work/unchanged.txt"
status=$?
if [ $status -eq 0 ] && grep -q '^PASS spares ' "$work/unchanged.txt"; then
    passed=$((passed + 1))
    echo "PASS unchanged: $(grep '^PASS spares ' "$work/unchanged.txt")"
else
    cat "$work/unchanged.txt"
    echo "FAIL unchanged layout fails check_spares (exit $status), so its faults can't be judged"
    exit 1
fi

# Bad copies. The cluster taken out must be the only one within reach of some functional cell,
# because the neighbours of most clusters cover their square between them.
python3 - "$root/scripts" "$def" "$work" > "$work/copies.txt" 2>&1 <<'EOF'
import collections
import sys

sys.path.insert(0, sys.argv[1])
from check_spares import (CLUSTER, CONNECTION, FLOP, FLOP_REACH, GATE_REACH, PLACEMENT, TIE_HIGH, TIE_LOW,  # noqa: E402
                          clock_gate_of, default_lefs, group_clusters, read_def, read_lefs, spare_kind)

source, work = sys.argv[2], sys.argv[3]
cells = read_lefs(default_lefs())
layout = read_def(source, cells)
clusters, _, _ = group_clusters(layout, cells)

# Spare gates in buckets one reach wide, so that every gate within reach is in the 3 x 3 around a cell
gate_kinds = set(CLUSTER) - {FLOP, TIE_LOW, TIE_HIGH}
buckets = collections.defaultdict(list)
for cluster in clusters.values():
    for name in cluster.members:
        if spare_kind(name)[1] in gate_kinds:
            x, y = layout.centre(name, cells)
            buckets[(int(x // GATE_REACH), int(y // GATE_REACH))].append((x, y, cluster.tie_low))

# Functional cells that only one cluster reaches
alone = collections.defaultdict(list)
for name, (master, _, _, _) in layout.components.items():
    if cells[master].kind != "CORE" or name in layout.spares:
        continue
    x, y = layout.centre(name, cells)
    column, row = int(x // GATE_REACH), int(y // GATE_REACH)
    near = {key for step_x in (-1, 0, 1) for step_y in (-1, 0, 1)
            for gate_x, gate_y, key in buckets.get((column + step_x, row + step_y), ())
            if abs(gate_x - x) + abs(gate_y - y) <= GATE_REACH}
    if len(near) == 1:
        alone[near.pop()].append(name)
if not alone:
    print("no cluster is the only one within reach of a functional cell, so none can be taken out")
    sys.exit(1)
taken = max(alone, key=lambda key: (len(alone[key]), key))
removed = set(clusters[taken].members)
cut_nets = {net for net, pins in layout.nets.items() if all(instance in removed for instance, _ in pins)}
with open(f"{work}/cluster_removed.what", "w") as note:
    note.write(f"cluster {clusters[taken].label} ({len(removed)} cells) taken out, leaving "
               f"{len(alone[taken])} functional cells such as {alone[taken][0]} out of reach\n")

# A spare flop moved 30 um straight away from its clock gate, in x unless that leaves the die
moved = {}
for flop in sorted(name for name in layout.spares if spare_kind(name)[1] == FLOP):
    net, gate = clock_gate_of(flop, layout)
    if gate is None:
        continue
    master, x, y, orient = layout.components[flop]
    flop_x, flop_y = layout.centre(flop, cells)
    gate_x, gate_y = layout.centre(gate, cells)
    width, height = cells[master].width, cells[master].height
    step_x = 30.0 if flop_x >= gate_x else -30.0
    step_y = 30.0 if flop_y >= gate_y else -30.0
    for new_x, new_y in ((x + step_x, y), (x, y + step_y)):
        if 0 <= new_x <= layout.die[2] - width and 0 <= new_y <= layout.die[3] - height:
            moved[flop] = (round(new_x * layout.units), round(new_y * layout.units))
            break
    if moved:
        distance = abs(new_x - x + flop_x - gate_x) + abs(new_y - y + flop_y - gate_y)
        with open(f"{work}/flop_moved.what", "w") as note:
            note.write(f"{flop} moved 30 um away from its clock gate {gate}, now {distance:.2f} um "
                       f"(over {FLOP_REACH:g} um)\n")
        break
if not moved:
    print("no spare flop on a clock gate to move")
    sys.exit(1)


def copy(target, removed, cut_nets, moved):
    with open(source) as original, open(target, "w") as out:
        section = None
        pending = []
        net = None
        head = False
        for line in original:
            if line.startswith("COMPONENTS "):
                out.write(f"COMPONENTS {int(line.split()[1]) - len(removed)} ;\n")
                section = "components"
                continue
            if line.startswith("NETS "):
                out.write(f"NETS {int(line.split()[1]) - len(cut_nets)} ;\n")
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            if section == "components":
                pending.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                statement = " ".join(part.strip() for part in pending)
                name = statement.split()[1].replace("\\", "")
                if name in moved:
                    place = PLACEMENT.search(statement)
                    x, y = moved[name]
                    pending = ["    " + statement[:place.start(1)] + f"{x} {y}" + statement[place.end(2):] + "\n"]
                if name not in removed:
                    out.writelines(pending)
                pending = []
                continue
            if section == "nets":
                text = line.strip()
                if text.startswith("- "):
                    net = text[2:].split()[0].replace("\\", "")
                    head = True
                if net in cut_nets:
                    continue
                if head:
                    connections, plus, rest = line.partition("+")
                    connections = CONNECTION.sub(
                        lambda match: "" if match.group(1).replace("\\", "") in removed else match.group(0),
                        connections)
                    line = connections + plus + rest
                    if plus or line.rstrip().endswith(";"):
                        head = False
            out.write(line)


copy(f"{work}/cluster_removed.def", removed, cut_nets, {})
copy(f"{work}/flop_moved.def", set(), set(), moved)
EOF
if [ $? -ne 0 ]; then
    cat "$work/copies.txt"
    echo "FAIL the bad copies could not be made"
    exit 1
fi

# name, what the FAIL line must give as its reason
for fault in "cluster_removed|functional cells farther than 160 um from every spare gate" \
    "flop_moved|spare flops farther than 20 um from their clock gate"; do
    name=${fault%%|*}
    reason=${fault#*|}
    check "$work/$name.def" "$work/$name.txt"
    status=$?
    if [ $status -eq 1 ] && grep '^FAIL spares ' "$work/$name.txt" | grep -qF "$reason"; then
        passed=$((passed + 1))
        echo "PASS check_spares caught: $(cat "$work/$name.what")"
        echo "    $(grep '^FAIL spares ' "$work/$name.txt")"
    else
        failed=$((failed + 1))
        grep -E '^(PASS|FAIL) ' "$work/$name.txt"
        echo "FAIL check_spares missed: $(cat "$work/$name.what") (exit $status)"
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

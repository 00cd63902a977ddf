#!/usr/bin/env bash
# Planted spare cell faults: the final DEF as given must pass scripts/check_spares.py, and each bad copy must fail it.
#
#   tests/faults/spares/run.sh FINAL.def
#
# The four copies are written to a temporary folder (under TMPDIR), about 95 MB each.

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
from check_spares import (CENTRE_REACH, CLUSTER, CONNECTION, FLOP, FLOP_REACH, GATE_REACH, PLACEMENT,  # noqa: E402
                          TIE_HIGH, TIE_LOW, clock_gate_of, default_lefs, group_clusters, output_net, read_def,
                          read_lefs, spare_kind)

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

# The gates and ties of a cluster moved 100 um in x away from its flop, so the flop is left beyond
# the centre reach. The cluster is one that no functional cell needs alone, so the reach holds.
shifted = {}
for key in sorted(clusters, key=lambda key: clusters[key].label):
    cluster = clusters[key]
    if cluster.flop is None or key in alone:
        continue
    flop_x, _ = layout.centre(cluster.flop, cells)
    centre_x, centre_y = cluster.centre(layout, cells)
    step = 100.0 if centre_x >= flop_x else -100.0
    members = [name for name in cluster.members if name != cluster.flop]
    if all(0 <= layout.components[name][1] + step <= layout.die[2] - cells[layout.components[name][0]].width
           for name in members):
        shifted = {name: (round((layout.components[name][1] + step) * layout.units),
                          round(layout.components[name][2] * layout.units)) for name in members}
        flop_y = layout.centre(cluster.flop, cells)[1]
        distance = abs(centre_x + step - flop_x) + abs(centre_y - flop_y)
        with open(f"{work}/cluster_apart.what", "w") as note:
            note.write(f"the {len(members)} gates and ties of cluster {cluster.label} moved {abs(step):g} um "
                       f"from {cluster.flop}, now {distance:.2f} um from their centre (over {CENTRE_REACH:g} um)\n")
        break
if not shifted:
    print("no cluster with a flop that can move 100 um")
    sys.exit(1)

# A spare flop's reset taken from its cluster's tielo net onto its tiehi. A tiehi with no net, as in
# release 1.4, is given one.
rewired = {}
added = []
for cluster in sorted(clusters.values(), key=lambda cluster: cluster.label):
    if cluster.flop is None or cluster.tie_high is None or cluster.low_net is None:
        continue
    high_net = output_net(layout, cells, cluster.tie_high)
    rewired[cluster.low_net] = ({(cluster.flop, "RESET_B")}, [])
    if high_net is None:
        high_net = f"{cluster.tie_high}_net"
        added.append(f"    - {high_net} ( {cluster.tie_high} L_HI ) ( {cluster.flop} RESET_B ) + USE SIGNAL ;\n")
    else:
        rewired[high_net] = (set(), [(cluster.flop, "RESET_B")])
    with open(f"{work}/reset_on_tiehi.what", "w") as note:
        note.write(f"{cluster.flop}/RESET_B moved from the tielo net {cluster.low_net} "
                   f"onto the tiehi net {high_net}\n")
    with open(f"{work}/reset_on_tiehi.detail", "w") as note:
        note.write(f"{cluster.flop}/RESET_B is on {high_net}, not on the tielo net {cluster.low_net}\n")
    break
if not rewired:
    print("no cluster with a flop and a tiehi")
    sys.exit(1)


def copy(target, removed, cut_nets, moved, rewired=None, added=()):
    rewired = rewired or {}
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
                out.write(f"NETS {int(line.split()[1]) - len(cut_nets) + len(added)} ;\n")
                out.writelines(added)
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
                    dropped, extra = rewired.get(net, (set(), []))
                    if text.startswith("- ") and extra:
                        name = text.split()[1]
                        line = line.replace(f"- {name} ", f"- {name} " + "".join(
                            f"( {instance} {pin} ) " for instance, pin in extra), 1)
                    connections, plus, rest = line.partition("+")
                    connections = CONNECTION.sub(
                        lambda match: "" if match.group(1).replace("\\", "") in removed
                        or (match.group(1).replace("\\", ""), match.group(2)) in dropped else match.group(0),
                        connections)
                    line = connections + plus + rest
                    if plus or line.rstrip().endswith(";"):
                        head = False
            out.write(line)


copy(f"{work}/cluster_removed.def", removed, cut_nets, {})
copy(f"{work}/flop_moved.def", set(), set(), moved)
copy(f"{work}/cluster_apart.def", set(), set(), shifted)
copy(f"{work}/reset_on_tiehi.def", set(), set(), {}, rewired, added)
EOF
if [ $? -ne 0 ]; then
    cat "$work/copies.txt"
    echo "FAIL the bad copies could not be made"
    exit 1
fi

# name, what the FAIL line must give as its reason. A .detail file holds a line that the report must
# list as well.
for fault in "cluster_removed|functional cells farther than 160 um from every spare gate" \
    "flop_moved|spare flops farther than 20 um from their clock gate" \
    "cluster_apart|spare flops farther than 80 um from their cluster's centre" \
    "reset_on_tiehi|clusters incomplete or wired wrongly"; do
    name=${fault%%|*}
    reason=${fault#*|}
    check "$work/$name.def" "$work/$name.txt"
    status=$?
    detail=$(cat "$work/$name.detail" 2>/dev/null)
    if [ $status -eq 1 ] && grep '^FAIL spares ' "$work/$name.txt" | grep -qF "$reason" \
        && grep -qF "$detail" "$work/$name.txt"; then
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

#!/usr/bin/env bash
# A spare flop put to use by a metal-only change, once spliced into a chain and once left off the chains.
#
#   tests/faults/used_spare/run.sh FINAL.v scan_chains.txt

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
if [ $# -ne 2 ]; then
    echo "usage: $0 FINAL.v scan_chains.txt" >&2
    exit 2
fi
netlist=$(realpath "$1")
chains=$(realpath "$2")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

# script, netlist, chain file, report
run_script() {
    case $1 in
        check_scan) python3 "$root/scripts/check_scan.py" "$2" "$3" ;;
        scan_shift_sim) python3 "$root/scripts/scan_shift_sim.py" "$2" "$3" --inputs-only ;;
        handoff_views) python3 "$root/scripts/handoff_views.py" chains "$3" --netlist "$2" --out "${4%.txt}_chains.txt" ;;
    esac > "$4" 2>&1
}

verdict() {
    if [ "$1" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    echo "$1 $2"
}

# Copies
python3 - "$netlist" "$chains" "$work" > "$work/plant.txt" 2>&1 <<'EOF'
import re
import sys

netlist_path, chains_path, work = sys.argv[1:4]
text = open(netlist_path).read()

flop_pattern = re.compile(r"^[ \t]*(sg13g2_sdf\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\((\\\S+\s|[^()]*)\)")

flops = {}
order = []
for match in flop_pattern.finditer(text):
    name = match.group(2).lstrip("\\")
    pins = {}
    for connection in pin_pattern.finditer(match.group(3)):
        start = match.start(3) + connection.start(2)
        pins[connection.group(1)] = (connection.group(2), start, start + len(connection.group(2)))
    flops[name] = (match.start(3), pins)
    order.append(name)

lines = open(chains_path).read().splitlines()
links = {}
members = {}
for line in lines:
    words = line.split()
    if len(words) == 4 and not words[0].startswith("#"):
        links[words[2]] = (int(words[0]), int(words[1]), words[3])
        members.setdefault(int(words[0]), {})[int(words[1])] = words[2]


def net(flop, pin):
    return flops[flop][1][pin][0] if pin in flops[flop][1] else ""


# Spare and neighbour on one clock leaf. The neighbour must not end its chain, so that the spare has a
# following flop to feed.
on_leaf = {}
for name in sorted(links, key=lambda name: links[name][:2]):
    chain, position, _ = links[name]
    if position + 1 in members[chain]:
        on_leaf.setdefault(net(name, "CLK").strip(), name)
spare = neighbour = None
for name in order:
    if name.startswith("spare_x") and net(name, "CLK").strip() in on_leaf:
        spare, neighbour = name, on_leaf[net(name, "CLK").strip()]
        break
if not spare:
    sys.exit("no spare flop shares a clock leaf with a flop inside a chain")
chain, position, group = links[neighbour]
following = members[chain][position + 1]
hop = net(following, "SCD")
q = f"{spare}_q"


def rewrite(changes):
    """changes: (instance, pin, net); a missing pin is added at the front of the instance."""
    edits = []
    for name, pin, value in changes:
        body, pins = flops[name]
        if pin in pins:
            edits.append((pins[pin][1], pins[pin][2], value))
        else:
            edits.append((body, body, f".{pin}({value}),\n    "))
    last_wire = list(re.finditer(r"^[ \t]*wire\b[^;]*;\n", text, re.M))[-1]
    edits.append((last_wire.end(), last_wire.end(), f" wire {q};\n"))
    copy = text
    for start, end, value in sorted(edits, reverse=True):
        copy = copy[:start] + value + copy[end:]
    return copy


# The spare's SCD takes the net that fed the following flop. This keeps any buffer on that hop in front of the spare.
use = [(spare, "D", net(neighbour, "D")), (spare, "RESET_B", net(neighbour, "RESET_B")), (spare, "Q", q)]
splice = [(spare, "SCD", hop), (spare, "SCE", net(neighbour, "SCE")), (following, "SCD", q)]
open(f"{work}/used.v", "w").write(rewrite(use + splice))
open(f"{work}/off_chain.v", "w").write(rewrite(use))

# The spare listed after the neighbour, the later positions moved down
spliced = []
for line in lines:
    words = line.split()
    if len(words) == 4 and not words[0].startswith("#") and int(words[0]) == chain and int(words[1]) > position:
        line = f"{chain} {int(words[1]) + 1} {words[2]} {words[3]}"
    spliced.append(line)
    if words[2:3] == [neighbour]:
        spliced.append(f"{chain} {position + 1} {spare} {group}")
open(f"{work}/used_chains.txt", "w").write("\n".join(spliced) + "\n")

print(f"spare={spare}")
print(f"chain={chain}")
print(f"position={position + 1}")
print(f"length={len(members[chain]) + 1}")
print(f"# {spare} on {net(spare, 'CLK').strip()}, used after {neighbour} ({group}) on chain {chain} at position {position + 1}")
print(f"# D {net(neighbour, 'D').strip()}, RESET_B {net(neighbour, 'RESET_B').strip()}, SCE {net(neighbour, 'SCE').strip()}")
print(f"# SCD {hop.strip()}, Q {q} to {following}/SCD")
EOF
if ! grep -q '^spare=' "$work/plant.txt"; then
    cat "$work/plant.txt"
    echo "FAIL the copies were not written"
    exit 1
fi
grep '^#' "$work/plant.txt"
spare=$(sed -n 's/^spare=//p' "$work/plant.txt")
chain=$(sed -n 's/^chain=//p' "$work/plant.txt")
position=$(sed -n 's/^position=//p' "$work/plant.txt")
length=$(sed -n 's/^length=//p' "$work/plant.txt")

scripts="check_scan scan_shift_sim handoff_views"

# Unchanged inputs
for script in $scripts; do
    report=$work/unchanged_$script.txt
    run_script "$script" "$netlist" "$chains" "$report"
    status=$?
    if [ $status -eq 0 ]; then
        verdict PASS "unchanged $script.py: $(grep -m1 -e '^spare flops' -e '^chain file' "$report")"
    else
        tail -n 5 "$report"
        verdict FAIL "unchanged $script.py (exit $status)"
    fi
done
flops=$(awk '$1 == "all" {print $5 + 1}' "$work/unchanged_check_scan.txt")
spares=$(sed -n 's/^spare flops: \([0-9]*\),.*/\1/p' "$work/unchanged_check_scan.txt")
spares=$((spares - 1))

# Used spare on its chain
report=$work/used_check_scan.txt
run_script check_scan "$work/used.v" "$work/used_chains.txt" "$report"
status=$?
summary="$(awk '$1 == "all" {print $5}' "$report") design flops, $(grep -m1 '^spare flops' "$report" | cut -d, -f1)"
summary="$summary, $(grep "^chain $chain: " "$report" | cut -d, -f1)"
summary="$summary, $(sed -n 's/^\(G[0-2]\): [0-9]* flops, \(.*\)/\1 \2/p' "$report" | paste -sd ' ')"
if [ $status -eq 0 ] && awk -v flops="$flops" '$1 == "all" && $5 == flops {found = 1} END {exit !found}' "$report" \
    && grep -q "^spare flops: $spares," "$report" && grep -q "^chain $chain: $length flops" "$report"; then
    verdict PASS "used check_scan.py: $summary"
else
    tail -n 5 "$report"
    verdict FAIL "used check_scan.py (exit $status): $summary, not $flops design flops and $spares spare flops"
fi

report=$work/used_scan_shift_sim.txt
run_script scan_shift_sim "$work/used.v" "$work/used_chains.txt" "$report"
status=$?
if [ $status -eq 0 ] && grep -q "^spare flops: $spares," "$report"; then
    verdict PASS "used scan_shift_sim.py: $(grep -m1 '^spare flops' "$report")"
else
    tail -n 5 "$report"
    verdict FAIL "used scan_shift_sim.py (exit $status), not $spares spare flops"
fi

report=$work/used_handoff_views.txt
written=$work/used_handoff_views_chains.txt
run_script handoff_views "$work/used.v" "$work/used_chains.txt" "$report"
status=$?
if [ $status -eq 0 ] && grep -q "^chain file: .* $flops flops, $spares spare flops" "$report" \
    && grep -q "^chain $chain scan_in\[$chain\] scan_out\[$chain\] $length " "$written" \
    && grep -q "^$position G[0-2] $spare\$" "$written"; then
    verdict PASS "used handoff_views.py: $(grep -m1 '^chain file' "$report"), $spare at position $position of chain $chain"
else
    tail -n 5 "$report"
    verdict FAIL "used handoff_views.py (exit $status), $spare not at position $position of chain $chain"
fi

# Used spare off the chains
for script in $scripts; do
    report=$work/off_chain_$script.txt
    run_script "$script" "$work/off_chain.v" "$chains" "$report"
    status=$?
    found=$(grep -m1 "$spare.* no spare flop: its D is on" "$report" | cut -c1-220)
    if [ $status -eq 1 ] && [ -n "$found" ]; then
        verdict PASS "off_chain $script.py caught: $found"
    else
        tail -n 5 "$report"
        verdict FAIL "off_chain not caught by $script.py (exit $status)"
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

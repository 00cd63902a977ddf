#!/usr/bin/env bash
# Planted spare flop faults: the netlist and chains as given must pass the scan check, the shift
# simulation's input stage and the hand-off chain writer, and each of them must fail every bad copy.
#
#   tests/faults/scan_spares/run.sh FINAL.v scan_chains.txt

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
        handoff_views) python3 "$root/scripts/handoff_views.py" chains "$3" --netlist "$2" --out "$work/handoff_chains.txt" ;;
    esac > "$4" 2>&1
}

scripts="check_scan scan_shift_sim handoff_views"

# Unchanged inputs
for script in $scripts; do
    run_script "$script" "$netlist" "$chains" "$work/unchanged_$script.txt"
    status=$?
    if [ $status -eq 0 ]; then
        summary=$(grep -m1 -e '^spare flops' -e '^chain file' "$work/unchanged_$script.txt" || tail -n 1 "$work/unchanged_$script.txt")
        echo "PASS unchanged $script.py: $summary"
        passed=$((passed + 1))
    else
        tail -n 5 "$work/unchanged_$script.txt"
        echo "FAIL unchanged netlist and chains fail $script.py (exit $status), so no fault can be judged"
        exit 1
    fi
done

# Bad copies, each a text edit of the netlist or the chain file
python3 - "$netlist" "$chains" "$work" > "$work/plant.txt" 2>&1 <<'EOF'
import re
import sys

netlist_path, chains_path, work = sys.argv[1:4]
text = open(netlist_path).read()


def body(name):
    """The span of an instance's connections."""
    match = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"no instance {name}")
    return match.start(1), match.end(1)


def pin(name, which):
    start, end = body(name)
    match = re.search(r"\." + which + r"\(([^()]*)\)", text[start:end])
    return match.group(1).strip() if match else ""


def rewire(source, changes):
    """changes: (instance, pin, net), applied from the end of the text."""
    for name, which, net in sorted(changes, key=lambda change: -body(change[0])[0]):
        start, end = body(name)
        connections = source[start:end]
        if re.search(r"\." + which + r"\([^()]*\)", connections):
            connections = re.sub(r"\." + which + r"\([^()]*\)", f".{which}({net})", connections)
        else:
            connections = f".{which}({net})" + (", " if connections.strip() else "") + connections
        source = source[:start] + connections + source[end:]
    return source


spare = re.search(r"^\s*sg13g2_sdf\w+\s+((spare_x\d\d_y\d\d)_\w+_(\d+))\s*\(", text, re.M)
if not spare:
    sys.exit("no spare_x flop in the netlist")
flop, prefix, count = spare.groups()
tie_high = f"{prefix}_tiehi_{count}"
gate = f"{prefix}_nand2_1_{2 * int(count)}"

lines = open(chains_path).read().splitlines()
links = [line.split() for line in lines if line.split() and not line.startswith("#")]
design = links[0][2]
scan_enable = pin(design, "SCE")
high = pin(tie_high, "L_HI") or "spare_fault_hi"
q = pin(flop, "Q") or "spare_fault_q"

open(f"{work}/sce.v", "w").write(rewire(text, [(flop, "SCE", scan_enable)]))
open(f"{work}/reset.v", "w").write(rewire(text, [(flop, "RESET_B", high), (tie_high, "L_HI", high)]))
open(f"{work}/q.v", "w").write(rewire(text, [(flop, "Q", q), (gate, "A", q)]))

# A flop from the middle of chain 0, the later ones moved up
chain = [words for words in links if words[0] == "0"]
removed = chain[len(chain) // 2]
kept = []
for line in lines:
    words = line.split()
    if words and not line.startswith("#") and words[0] == "0":
        if words == removed:
            continue
        if int(words[1]) > int(removed[1]):
            line = f"0 {int(words[1]) - 1} {words[2]} {words[3]}"
    kept.append(line)
open(f"{work}/missing_chains.txt", "w").write("\n".join(kept) + "\n")

print(f"removed={removed[2]}")
print(f"# sce: {flop}/SCE on {scan_enable}, the SCE net of {design}", file=sys.stderr)
print(f"# reset: {flop}/RESET_B on {high} of {tie_high}", file=sys.stderr)
print(f"# q: {flop}/Q on {q}, which {gate}/A reads", file=sys.stderr)
print(f"# missing: {removed[2]} taken off chain 0 at position {removed[1]}", file=sys.stderr)
EOF
if ! grep -q '^removed=' "$work/plant.txt"; then
    cat "$work/plant.txt"
    echo "FAIL the bad copies were not written"
    exit 1
fi
grep '^#' "$work/plant.txt"
removed=$(sed -n 's/^removed=//p' "$work/plant.txt")

# name, netlist, chain file, what the report must show
run_fault() {
    local name=$1 expect=$4 script status
    for script in $scripts; do
        run_script "$script" "$2" "$3" "$work/${name}_$script.txt"
        status=$?
        if [ $status -eq 1 ] && grep -q -F -- "$expect" "$work/${name}_$script.txt"; then
            echo "PASS $name $script.py caught: $(grep -m1 -F -- "$expect" "$work/${name}_$script.txt" | cut -c1-220)"
            passed=$((passed + 1))
        else
            tail -n 5 "$work/${name}_$script.txt"
            echo "FAIL $name not caught by $script.py (exit $status)"
            failed=$((failed + 1))
        fi
    done
}

run_fault sce "$work/sce.v" "$chains" "no spare flop: its SCE is on"
run_fault reset "$work/reset.v" "$chains" "no spare flop: its RESET_B is on"
run_fault q "$work/q.v" "$chains" "no spare flop: its Q drives"
run_fault missing "$netlist" "$work/missing_chains.txt" "on no chain, such as $removed"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

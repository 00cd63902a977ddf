#!/usr/bin/env bash
# Planted faults for scripts/check_clock_wiring.py: a final DEF compared with an unchanged copy of itself must pass,
# and copies with one clock net's wiring or pins changed must fail against it.
#
#   tests/faults/clock_wiring/run.sh FINAL.def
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

# Copies: unchanged, moved_wire (one straight piece of the first routed clock net moved by one track pitch across
# its direction), extra_pin (an unconnected spare flop Q added to that net), renamed_net (that net under a new name,
# so each file has a clock net that the other lacks) and cut (the file cut in the middle of its nets)
python3 - "$root/scripts" "$def" "$work" > "$work/copies.txt" 2>&1 <<'EOF'
import re
import sys

sys.path.insert(0, sys.argv[1])
from check_spares import read_def  # noqa: E402

source, work = sys.argv[2], sys.argv[3]
layout = read_def(source, {}, all_nets=True)
spare_q = next((f"{name} Q" for name in sorted(layout.spares) if "_sdfrbpq_" in name
                and (name, "Q") not in layout.pin_nets), None)
if spare_q is None:
    sys.exit("no spare flop with an unconnected Q")

# Track pitches by layer and direction
pitch = {}
with open(source) as handle:
    for line in handle:
        tracks = re.match(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+)", line)
        if tracks:
            pitch[(tracks.group(3), tracks.group(1))] = int(tracks.group(2))
        if line.startswith("NETS "):
            break

# The first clock net with a straight piece written as ( x y ) ( x2 * ) or ( x y ) ( * y2 )
straight = re.compile(r"^(\s*NEW (\S+) \( )(-?\d+) (-?\d+)( \) \( )(\*|-?\d+) (\*|-?\d+)( \).*)$", re.S)
net = None
chosen = None
with open(source) as handle:
    section = False
    for number, line in enumerate(handle):
        if line.startswith("NETS "):
            section = True
        elif line.startswith("END NETS"):
            break
        elif section:
            if line.lstrip().startswith("- "):
                net = line.split()[1] if "USE CLOCK" in line else None
            match = straight.match(line)
            if net and match and (match.group(6) == "*") != (match.group(7) == "*"):
                chosen = (number, net, match)
                break
if chosen is None:
    sys.exit("no clock net with a straight piece whose head line holds USE CLOCK")
number, net, match = chosen
layer = match.group(2)
axis = "Y" if match.group(7) == "*" else "X"
if (layer, axis) not in pitch:
    sys.exit(f"no {axis} tracks on {layer}")
step = pitch[(layer, axis)]
x, y = int(match.group(3)), int(match.group(4))
x, y = (x, y + step) if axis == "Y" else (x + step, y)
moved = f"{match.group(1)}{x} {y}{match.group(5)}{match.group(6)} {match.group(7)}{match.group(8)}"
plain = net.replace("\\", "")


def copy(target, edit=None, cut=None):
    with open(source) as original, open(target, "w") as out:
        for index, line in enumerate(original):
            if cut is not None and index >= cut:
                return
            out.write(edit(index, line) if edit else line)


copy(f"{work}/unchanged.def")
copy(f"{work}/moved_wire.def", lambda index, line: moved if index == number else line)
copy(f"{work}/extra_pin.def", lambda index, line: line.replace(f"- {net} ", f"- {net} ( {spare_q} ) ", 1)
     if line.lstrip().startswith(f"- {net} ") else line)
copy(f"{work}/renamed_net.def", lambda index, line: line.replace(f"- {net} ", f"- {net}_renamed ", 1)
     if line.lstrip().startswith(f"- {net} ") else line)
copy(f"{work}/cut.def", cut=number)
print(f"net {plain}")
print(f"moved {layer} piece at line {number + 1} by {step} in {axis.lower()}: {match.group(0).strip()} -> "
      f"{moved.strip()}")
print(f"pin {spare_q.replace(' ', '/')}")
EOF
if [ $? -ne 0 ]; then
    cat "$work/copies.txt"
    echo "FAIL the copies could not be made"
    exit 1
fi
net=$(sed -n 's/^net //p' "$work/copies.txt")
pin=$(sed -n 's/^pin //p' "$work/copies.txt")
echo "copies: net $net, $(grep '^moved ' "$work/copies.txt"), extra pin $pin"

# name, expected exit, text the output must hold
expect() {
    local name=$1 wanted=$2 text=$3
    python3 "$root/scripts/check_clock_wiring.py" --reference "$def" --candidate "$work/$name.def" \
        > "$work/$name.txt" 2>&1
    local status=$?
    if [ $status -eq "$wanted" ] && grep -qF -- "$text" "$work/$name.txt"; then
        passed=$((passed + 1))
        echo "PASS $name: exit $status, $(grep -E '^(PASS|FAIL) ' "$work/$name.txt")"
        grep '^net ' "$work/$name.txt" | sed 's/^/    /'
    else
        failed=$((failed + 1))
        tail -5 "$work/$name.txt"
        echo "FAIL $name: exit $status, expected exit $wanted and '$text'"
    fi
}

expect unchanged 0 "PASS clock wiring: "
expect moved_wire 1 "net $net: wiring: 1 piece only in the reference"
expect extra_pin 1 "net $net: pins only in the reference: none; only in the candidate: $pin"
expect renamed_net 1 "net $net: only in the reference"
expect cut 2 "FAIL clock wiring: cannot read the inputs"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

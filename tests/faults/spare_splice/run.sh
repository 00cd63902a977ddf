#!/usr/bin/env bash
# Planted fault: the splice check must fail on a copy of release 1.3's netlist in which one input
# of a functional gate reads another gate's net.
#
#   tests/faults/spare_splice/run.sh START.v FINAL.v

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
start=${1:?release 1.2 netlist}
final=${2:?release 1.3 netlist}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The first two functional xor2 cells: the first one's A takes the second one's A net
python3 - "$final" "$work/moved.v" <<'PY' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
found = [match for match in re.finditer(r"sg13g2_xor2_1 (\S+) \(\.B\([^)]*\),\s*\.A\(([^)]*)\)", text)
         if not match.group(1).startswith("spare_")]
if len(found) < 2 or found[0].group(2) == found[1].group(2):
    sys.exit("no two functional xor2 cells with different A nets")
first, second = found[0], found[1]
text = text[:first.start(2)] + second.group(2) + text[first.end(2):]
open(sys.argv[2], "w").write(text)
print(f"{first.group(1)}/A now reads {second.group(2)}, was {first.group(2)}")
PY

python3 "$root/scripts/check_spare_splice.py" "$start" "$work/moved.v" > "$work/check.txt" 2>&1
status=$?
if [ $status -eq 1 ] && grep -q '^FAIL spare_splice' "$work/check.txt"; then
    echo "PASS check_spare_splice caught: $(grep '^FAIL' "$work/check.txt")"
else
    cat "$work/check.txt"
    echo "FAIL check_spare_splice passed a moved gate input (exit $status)"
    exit 1
fi

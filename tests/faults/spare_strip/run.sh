#!/usr/bin/env bash
# Planted faults: the spare strip must pass the final netlist as given and refuse copies that read a spare output.
#
#   tests/faults/spare_strip/run.sh FINAL.v

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
if [ $# -ne 1 ]; then
    echo "usage: $0 FINAL.v" >&2
    exit 2
fi
netlist=$(realpath "$1")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

strip() {
    python3 "$root/scripts/strip_spares.py" "$1" --out "$work/stripped.v" > "$2" 2>&1
}

# Unchanged netlist
strip "$netlist" "$work/unchanged.txt"
status=$?
if [ $status -eq 0 ] && grep -q '^PASS strip_spares ' "$work/unchanged.txt"; then
    passed=$((passed + 1))
    echo "PASS unchanged: $(grep '^PASS strip_spares ' "$work/unchanged.txt")"
else
    cat "$work/unchanged.txt"
    echo "FAIL unchanged netlist fails strip_spares (exit $status), so its faults can't be judged"
    exit 1
fi

# Bad copies, each with the pin that the strip must name
python3 - "$netlist" "$work" > "$work/copies.txt" 2>&1 <<'EOF'
import re
import sys

source, work = sys.argv[1], sys.argv[2]
text = open(source).read()
instance = re.compile(r"^ (sg13g2_\w+) (\\\S+ |\S+) \((.*?)\);$", re.S | re.M)
cells = [match for match in instance.finditer(text)]


def spare_with(master):
    for match in cells:
        if match.group(1) == master and match.group(2).startswith("spare_x") and ".Y(" not in match.group(3) \
                and ".X(" not in match.group(3):
            return match
    sys.exit(f"no unused spare {master}")


def plain(token):
    return token.strip().lstrip("\\")


def with_output(match, pin, net):
    body = match.group(0)
    return body[:-2] + f",\n    .{pin}({net}));"


def declare(text, net):
    first = text.index("\n wire ")
    return text[:first] + f"\n wire {net};" + text[first:]


# A spare nand2's Y in place of the driver of a functional nand2's A
spare = spare_with("sg13g2_nand2_1")
functional = next(match for match in cells if match.group(1) == "sg13g2_nand2_1"
                  and not match.group(2).startswith("spare_"))
pin = re.search(r"\.A\(([^()]*?)\)", functional.group(3))
spare_name, functional_name = plain(spare.group(2)), plain(functional.group(2))
edits = [(spare.start(), spare.end(), with_output(spare, "Y", "spare_fault_y")),
         (functional.start(3) + pin.start(1), functional.start(3) + pin.end(1), "spare_fault_y")]
copy = text
for start, end, new in sorted(edits, reverse=True):
    copy = copy[:start] + new + copy[end:]
open(f"{work}/gate_input.v", "w").write(declare(copy, "spare_fault_y"))
open(f"{work}/gate_input.what", "w").write(
    f"{spare_name}/Y wired to {functional_name}/A in place of {plain(pin.group(1))}\n")
open(f"{work}/gate_input.pin", "w").write(f"{functional_name}/A on spare_fault_y\n")

# A spare buf_4's X in place of the driver of scan_out[0]
spare = spare_with("sg13g2_buf_4")
driver = next(match for match in cells if ".X(scan_out[0])" in match.group(3))
start = driver.start(3) + driver.group(3).index(".X(scan_out[0])")
edits = [(spare.start(), spare.end(), with_output(spare, "X", "scan_out[0]")),
         (start, start + len(".X(scan_out[0])"), ".X(spare_fault_open)")]
copy = text
for start, end, new in sorted(edits, reverse=True):
    copy = copy[:start] + new + copy[end:]
open(f"{work}/output_port.v", "w").write(declare(copy, "spare_fault_open"))
open(f"{work}/output_port.what", "w").write(
    f"{plain(spare.group(2))}/X drives scan_out[0] in place of {plain(driver.group(2))}\n")
open(f"{work}/output_port.pin", "w").write("output port scan_out[0]\n")
EOF
if [ $? -ne 0 ]; then
    cat "$work/copies.txt"
    echo "FAIL the bad copies could not be made"
    exit 1
fi

for name in gate_input output_port; do
    strip "$work/$name.v" "$work/$name.txt"
    status=$?
    if [ $status -eq 1 ] && grep '^FAIL strip_spares ' "$work/$name.txt" | grep -qF "$(cat "$work/$name.pin")"; then
        passed=$((passed + 1))
        echo "PASS strip_spares caught: $(cat "$work/$name.what")"
        echo "    $(grep '^FAIL strip_spares ' "$work/$name.txt")"
    else
        failed=$((failed + 1))
        grep -E '^(PASS|FAIL) ' "$work/$name.txt"
        echo "FAIL strip_spares missed: $(cat "$work/$name.what") (exit $status)"
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# Planted faults for the arc comparison of the hand-off: each faulty copy of one timing model, or of its
# measurement, must fail a comparison that the unchanged files pass.
#
#   TOLERANCE=NS ARC_GROUPS="..." SKIP_PORTS="..." tests/faults/models/run.sh HANDOFF_DIR HANDOFF_WORK
#
# The two folders are those of a finished make handoff. make handoff-faults runs this with the
# settings of tools/handoff.mk. The faults are made on the functional slow model, and the copies and
# their tables are kept in HANDOFF_WORK/faults.

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
if [ $# -ne 2 ] || [ -z "${TOLERANCE:-}" ] || [ -z "${ARC_GROUPS:-}" ]; then
    echo "usage: TOLERANCE=NS ARC_GROUPS=GROUPS [SKIP_PORTS=PORTS] $0 HANDOFF_DIR HANDOFF_WORK" >&2
    exit 2
fi
dir=$(cd "$1" && pwd)
work=$(cd "$2" && pwd)
top=${TOP:-fbrx_align}
mode=func
corner=slow_1p08V_125C
model=$dir/${top}_${mode}_${corner}.lib
faults=$work/faults
mkdir -p "$faults"

for input in "$model" "$work/$mode.arcs_model.sdc" "$work/wrapper.v" \
    "$work/${mode}_$corner.arcs_flat.tsv" "$work/${mode}_$corner.arcs_model.tsv"; do
    if [ ! -s "$input" ]; then
        echo "FAIL no $input: run make handoff first"
        exit 1
    fi
done

# Model side of the comparison
measure() {
    local lib=$1 out=$2
    (cd "$root" && LIB_FILES="$lib" NETLIST="$work/wrapper.v" TOP=${top}_model ARCS_SDC="$work/$mode.arcs_model.sdc" \
        ARCS_OUT="$out" sta -no_init -threads 4 -exit scripts/handoff_arcs.tcl) > "$out.log" 2>&1
}

compare() {
    local name=$1 lib=$2 measured=$3
    (cd "$root" && python3 scripts/handoff_reports.py arcs --out "$faults/$name.txt" --tolerance "$TOLERANCE" \
        --labels "$mode $corner" --flat "$work/${mode}_$corner.arcs_flat.tsv" --model "$measured" \
        --libs "$lib" --loads "$work/$mode.arcs_model.sdc") > "$faults/$name.log" 2>&1
}

passed=0
failed=0

# Unchanged model
compare unchanged "$model" "$work/${mode}_$corner.arcs_model.tsv"
status=$?
if [ $status -eq 0 ] && grep -q '^PASS: ' "$faults/unchanged.txt"; then
    passed=$((passed + 1))
    echo "PASS unchanged: $(grep '^PASS: ' "$faults/unchanged.txt")"
else
    failed=$((failed + 1))
    echo "FAIL unchanged model fails (exit $status), so its faults can't be judged: $(grep -m1 '^FAIL' "$faults/unchanged.txt")"
fi

caught() {
    local name=$1 status=$2 pattern=$3
    if [ "$status" -eq 1 ] && grep -q "$pattern" "$faults/$name.txt"; then
        passed=$((passed + 1))
        echo "PASS $name caught: $(grep -m1 "$pattern" "$faults/$name.txt")"
    else
        failed=$((failed + 1))
        echo "FAIL $name not caught (exit $status)"
    fi
}

# One output's late delays 3% short, some 0.08 ns at this corner
name=late_pair_short
if python3 "$here/make_fault.py" "$model" --out "$faults/$name.lib" --scale-late 'm_axis_pair_tdata[17]' 0.97 \
    && measure "$faults/$name.lib" "$faults/$name.tsv"; then
    compare $name "$faults/$name.lib" "$faults/$name.tsv"
    caught $name $? "^FAIL: $mode $corner: clk to m_axis_pair_tdata, late: the model is .* at m_axis_pair_tdata\[17\]"
else
    failed=$((failed + 1))
    echo "FAIL $name: the faulty model was not made or not measured"
fi

# One input bit without its hold check
name=ref_hold_missing
if python3 "$here/make_fault.py" "$model" --out "$faults/$name.lib" --drop 's_axis_ref_tdata[3]' hold_rising \
    && measure "$faults/$name.lib" "$faults/$name.tsv"; then
    compare $name "$faults/$name.lib" "$faults/$name.tsv"
    caught $name $? "^FAIL: $mode $corner: hold at s_axis_ref_tdata: s_axis_ref_tdata\[3\] is timed flat only"
else
    failed=$((failed + 1))
    echo "FAIL $name: the faulty model was not made or not measured"
fi

# A measurement line cut short
name=line_cut
sed '5s/\t.*//' "$work/${mode}_$corner.arcs_model.tsv" > "$faults/$name.tsv"
compare $name "$model" "$faults/$name.tsv"
caught $name $? "^FAIL: .* line 5: cannot read"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/bash
# The floorplan check on the placed design, and on faulty copies of it
#   test_check_floorplan.sh PLACED.def CONFIG.mk CHAINS.tsv WORK_DIR
placed=$1 config=$2 chains=$3 work=$4
here=$(dirname "$(readlink -f "$0")")
check="python3 $here/../../scripts/check_floorplan.py --config $config --chains $chains"
mkdir -p "$work"
passed=0 failed=0

if $check --def "$placed" > "$work/good.log" 2>&1; then
    echo "PASS placed design passes"; passed=$((passed + 1))
else
    echo "FAIL placed design fails: $(grep -m3 '^FAIL' "$work/good.log" | tr '\n' ' ')"; failed=$((failed + 1))
fi

# Each faulty copy has to fail, and on the fault that was put in. The
# banked grade (BANK_FACING set) has stacks of banks in place of the tables.
if grep -q "BANK_FACING" $config; then
    macro_cases=("rotated_bank:coord_ram.u_bank1 orientation FS" "moved_bank:road stack channel holds")
else
    macro_cases=("rotated_macro:coord_ram.u_macro orientation E" "moved_macro:road table in its planned place")
fi
for case in "${macro_cases[@]}" \
            "wrong_side_pin:pins on their planned sides" \
            "cell_in_halo:no standard cell within 40 um" \
            "scattered_flops:scan hops within one band" \
            "west_channel_open:soft blockage over the channel beside u_channel1"; do
    kind=${case%%:*} expected=${case#*:}
    if ! python3 "$here/make_bad_def.py" "$kind" "$placed" "$work/$kind.def" > "$work/$kind.log" 2>&1; then
        echo "FAIL $kind: faulty copy not made: $(cat "$work/$kind.log")"; failed=$((failed + 1))
        continue
    fi
    if $check --def "$work/$kind.def" >> "$work/$kind.log" 2>&1; then
        echo "FAIL $kind: the check passed"; failed=$((failed + 1))
    elif grep -q "^FAIL .*$expected" "$work/$kind.log"; then
        echo "PASS $kind is caught"; passed=$((passed + 1))
    else
        echo "FAIL $kind: failed for another reason: $(grep -m2 '^FAIL' "$work/$kind.log" | tr '\n' ' ')"; failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
# The views check on the built views, and on faulty copies of them
#   test_check_views.sh "CHECK COMMAND" CELL NAME VIEWS_DIR WORK_DIR [FLAT_CACHE]
# NAME is the views' file name, which is CELL but for the banked grade.
check=$1 cell=$2 name=$3 views=$4 work=$5 cache=${6:-$5/flat}
here=$(dirname "$(readlink -f "$0")")
mkdir -p "$work"
passed=0 failed=0

# The flat runs depend on the netlist, SPEF and constraints alone, which no
# faulty copy changes, so every case reuses those of the good views.
run_check() {
    $check --views "$1" --work "$2" --flat-cache "$cache" > "$2.log" 2>&1
}

mkdir -p "$work/good"
if run_check "$views" "$work/good" && grep -q '^VIEWS CHECK PASS' "$work/good.log"; then
    echo "PASS good views pass"; passed=$((passed + 1))
else
    echo "FAIL good views fail: $(grep -m3 '^FAIL' "$work/good.log" | tr '\n' ' ')"; failed=$((failed + 1))
fi

# Each faulty copy has to fail, and on the fault that was put in. lef_cell
# gives the LEF the other of the two cell names (the grades' macro and the
# compact derivative).
for case in "lef_pin:^FAIL LEF pin road_valid: port of the DEF missing" \
             "lef_size:^FAIL LEF SIZE equals the DEF's die" \
             "liberty_port:^FAIL slow Liberty pin road_valid: port of the DEF missing" \
             "fast_slower:^FAIL clock to output .*: fast .* ns, slow .* ns" \
             "lef_cell:^FAIL LEF MACRO and FOREIGN $cell: MACRO "; do
    kind=${case%%:*} expected=${case#*:}
    if ! python3 "$here/make_bad_views.py" "$kind" "$cell" "$views" "$work/$kind/views" "$name" > "$work/$kind.make.log" 2>&1; then
        echo "FAIL $kind: faulty copy not made: $(cat "$work/$kind.make.log")"; failed=$((failed + 1))
        continue
    fi
    mkdir -p "$work/$kind/work"
    if run_check "$work/$kind/views" "$work/$kind/work"; then
        echo "FAIL $kind: the check passed"; failed=$((failed + 1))
    elif ! grep -q '^VIEWS CHECK FAIL' "$work/$kind/work.log"; then
        echo "FAIL $kind: no verdict: $(tail -n 2 "$work/$kind/work.log" | tr '\n' ' ')"; failed=$((failed + 1))
    elif grep -q "$expected" "$work/$kind/work.log"; then
        echo "PASS $kind is caught: $(grep -m1 "$expected" "$work/$kind/work.log")"; passed=$((passed + 1))
    else
        echo "FAIL $kind: failed for another reason: $(grep -m2 '^FAIL' "$work/$kind/work.log" | tr '\n' ' ')"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
# The pin script on a floorplan with its macros placed, as it is, and with
# one signal port more than its edges take
#   test_pins.sh ROUTER MACRO_PLACED.odb WORK_DIR
if [ $# -ne 3 ]; then
    echo "usage: test_pins.sh ROUTER MACRO_PLACED.odb WORK_DIR" >&2
    exit 2
fi
router=$1 odb=$(readlink -f "$2") work=$3
here=$(dirname "$(readlink -f "$0")")
script=$here/../../flow/pins.tcl
passed=0 failed=0

if [ ! -r "$odb" ] || ! command -v "$router" > /dev/null; then
    echo "FAIL $odb is not readable or there is no router '$router'"
    echo "0 passed, 1 failed"
    exit 1
fi
rm -rf "$work" && mkdir -p "$work"

# The pins of the saved stage are free again, as before the script ran
cat > "$work/good.tcl" <<TCL
read_db {$odb}
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [\$bterm getBPins] { \$bpin setPlacementStatus NONE }
}
source {$script}
puts "pins script done"
TCL
# A port that no edge's pattern names
sed 's/^source /set net [odb::dbNet_create [ord::get_db_block] spare_in]\nodb::dbBTerm_create $net spare_in\nsource /' \
    "$work/good.tcl" > "$work/extra_port.tcl"

if "$router" -no_init -exit "$work/good.tcl" > "$work/good.log" 2>&1 && grep -q "^pins script done" "$work/good.log"; then
    echo "PASS the pin script places the design's pins"; passed=$((passed + 1))
else
    echo "FAIL the pin script fails on the design: $(grep -m1 'ERROR' "$work/good.log" || tail -n 1 "$work/good.log")"
    failed=$((failed + 1))
fi

if "$router" -no_init -exit "$work/extra_port.tcl" > "$work/extra_port.log" 2>&1; then
    echo "FAIL extra_port: the script passed"; failed=$((failed + 1))
elif grep -q "FLW-0004.*spare_in" "$work/extra_port.log"; then
    echo "PASS extra_port is caught: $(grep -m1 'FLW-0004' "$work/extra_port.log")"; passed=$((passed + 1))
else
    echo "FAIL extra_port: failed for another reason: $(grep -m1 'ERROR' "$work/extra_port.log" || tail -n 1 "$work/extra_port.log")"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

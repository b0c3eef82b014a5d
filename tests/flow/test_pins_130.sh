#!/bin/bash
# The 130 MHz grade's pin script on its floorplan, with the pin table and
# with faulty copies of it
#   test_pins_130.sh ROUTER FLOORPLAN.odb PIN_TABLE WORK_DIR
if [ $# -ne 4 ]; then
    echo "usage: test_pins_130.sh ROUTER FLOORPLAN.odb PIN_TABLE WORK_DIR" >&2
    exit 2
fi
router=$1 odb=$(readlink -f "$2") table=$(readlink -f "$3") work=$4
here=$(dirname "$(readlink -f "$0")")
script=$here/../../flow/pins_130.tcl
passed=0 failed=0

for input in "$odb" "$table"; do
    if [ ! -r "$input" ]; then
        echo "FAIL $input is not readable"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
if ! command -v "$router" > /dev/null; then
    echo "FAIL no router executable '$router'"
    echo "0 passed, 1 failed"
    exit 1
fi

rm -rf "$work" && mkdir -p "$work"
printf 'read_db {%s}\nsource {%s}\n' "$odb" "$script" > "$work/session.tcl"

run_script() {  # case
    GRADE_PIN_TABLE=$work/$1.tcl "$router" -no_init -exit "$work/session.tcl" > "$work/$1.log" 2>&1
}

# Faulty copies: the first port's line removed, a line for a port that the
# design does not have, and a line that is no place_pin command
port=$(sed -n 's/^place_pin -pin_name {\([^}]*\)}.*/\1/p' "$table" | head -n 1)
lines=$(grep -c '^place_pin ' "$table")
if [ -z "$port" ]; then
    echo "FAIL no place_pin line in $table"
    echo "0 passed, 1 failed"
    exit 1
fi
cp "$table" "$work/table.tcl"
grep -vF "place_pin -pin_name {$port} " "$table" > "$work/missing.tcl"
cp "$table" "$work/unknown.tcl"
echo 'place_pin -pin_name {spare_in} -layer Metal2 -location {1.92 0.36} -pin_size {0.2 0.72}' >> "$work/unknown.tcl"
cp "$table" "$work/unparsed.tcl"
echo 'place_pin -layer Metal2 -location {1.92 0.36} -pin_size {0.2 0.72}' >> "$work/unparsed.tcl"

if run_script table && grep -q "^pins: $lines signal pins placed from the table$" "$work/table.log"; then
    echo "PASS the table places all $lines signal pins"; passed=$((passed + 1))
else
    echo "FAIL the table: $(tail -n 2 "$work/table.log" | tr '\n' ' ')"; failed=$((failed + 1))
fi

last=$(($(wc -l < "$table") + 1))
for case in "missing|FLW-0032|no line for 1 of its $lines signal ports ($port)" \
            "unknown|FLW-0032|not among its signal ports (spare_in)" \
            "unparsed|FLW-0031|line $last: not a place_pin command"; do
    IFS='|' read -r name id message <<< "$case"
    if run_script "$name"; then
        echo "FAIL $name: the script passed"; failed=$((failed + 1))
    elif grep -q '^pins: ' "$work/$name.log"; then
        echo "FAIL $name: pins were placed before the script failed"; failed=$((failed + 1))
    elif grep -F "[ERROR $id]" "$work/$name.log" | grep -qF -- "$message"; then
        echo "PASS $name is caught: $(grep -m 1 -F "[ERROR $id]" "$work/$name.log")"; passed=$((passed + 1))
    else
        echo "FAIL $name: no $id error with '$message': $(tail -n 2 "$work/$name.log" | tr '\n' ' ')"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
# The drop-in check on an abstract LEF against itself, and on changed copies of it
#   test_check_dropin.sh REFERENCE_LEF WORK_DIR
if [ $# -ne 2 ]; then
    echo "usage: test_check_dropin.sh REFERENCE_LEF WORK_DIR" >&2
    exit 2
fi
reference=$1 work=$2
here=$(dirname "$(readlink -f "$0")")
check="python3 $here/../../scripts/check_dropin.py"
mkdir -p "$work"
passed=0 failed=0

run_check() {
    $check --reference "$reference" --lef "$1" > "$2" 2>&1
}

if [ ! -r "$reference" ]; then
    echo "FAIL reference LEF $reference not readable"
    echo "0 passed, 1 failed"
    exit 1
fi

if run_check "$reference" "$work/self.log" && grep -q '^dropin: PASS$' "$work/self.log"; then
    echo "PASS the reference against itself passes: $(grep -c '^PASS' "$work/self.log") items"
    passed=$((passed + 1))
else
    echo "FAIL the reference against itself fails: $(grep -m3 '^FAIL' "$work/self.log" | tr '\n' ' ')"
    failed=$((failed + 1))
fi

# Each changed copy must fail on the one item that the change touches, and
# on no other; the last one changes only what the check leaves alone and
# must pass
for case in "pin_moved:^FAIL PIN geometry:|^    [^ ]*: moved by " \
            "pin_layer:^FAIL PIN geometry:|^    [^ ]*: layers " \
            "pin_renamed:^FAIL PIN names:|^    [^ ]*: not in the reference" \
            "strap_removed:^FAIL supply pins:|^    [^ ]*: [0-9]* straps (reference: [0-9]*); 1 of the reference missing" \
            "size_changed:^FAIL SIZE:|^    [0-9.]* BY " \
            "port_statement:^FAIL LEF readable (new): .*: unparsed statement WIRE in a PORT" \
            "no_macro:^FAIL LEF readable (new): .*: no MACRO" \
            "inside_changed:"; do
    kind=${case%%:*} expected=${case#*:}
    item=${expected%%|*} detail=${expected#*|}
    log=$work/$kind.log
    if ! python3 "$here/make_bad_lefs.py" "$kind" "$reference" "$work/$kind.lef" > "$work/$kind.make.log" 2>&1; then
        echo "FAIL $kind: changed copy not made: $(cat "$work/$kind.make.log")"; failed=$((failed + 1))
        continue
    fi
    change=$(sed 's/^[^:]*: [^:]*: //' "$work/$kind.make.log")
    run_check "$work/$kind.lef" "$log"
    status=$?
    if [ -z "$expected" ]; then
        if [ "$status" -eq 0 ] && grep -q '^dropin: PASS$' "$log"; then
            echo "PASS $kind passes as expected ($change)"; passed=$((passed + 1))
        else
            echo "FAIL $kind: expected to pass, status $status: $(grep -m3 '^FAIL' "$log" | tr '\n' ' ')"
            failed=$((failed + 1))
        fi
        continue
    fi
    if [ "$status" -eq 0 ]; then
        echo "FAIL $kind: expected to fail, the check passed ($change)"; failed=$((failed + 1))
    elif ! grep -q '^dropin: FAIL (1 item)$' "$log"; then
        echo "FAIL $kind: expected one failing item, got: $(grep -m3 -e '^FAIL' -e '^dropin' "$log" | tr '\n' ' ')"
        failed=$((failed + 1))
    elif ! grep -q "$item" "$log" || ! grep -q "$detail" "$log"; then
        echo "FAIL $kind: failed for another reason: $(grep -m2 -A1 '^FAIL' "$log" | tr '\n' ' ')"
        failed=$((failed + 1))
    elif [ "$item" = "$detail" ]; then
        echo "PASS $kind fails as expected ($change): $(grep -m1 "$item" "$log")"; passed=$((passed + 1))
    else
        echo "PASS $kind fails as expected ($change): $(grep -m1 "$item" "$log") |$(grep -m1 "$detail" "$log")"
        passed=$((passed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
# The bank count check on the monitored bench logs, and on sets of logs that must fail it
#   test_bank_counts.sh LOG_DIR WORK_DIR
if [ $# -ne 2 ]; then
    echo "usage: test_bank_counts.sh LOG_DIR WORK_DIR" >&2
    exit 2
fi
logs=$1 work=$2
here=$(dirname "$(readlink -f "$0")")
check="python3 $here/../../scripts/bank_counts.py"
rm -rf "$work" && mkdir -p "$work"
passed=0 failed=0

shopt -s nullglob
all=("$logs"/*.log)
if [ ${#all[@]} -eq 0 ] || [ ! -r "$logs/workload.log" ] || [ ! -r "$logs/bank_reset.log" ]; then
    echo "FAIL no monitored logs in $logs (workload.log and bank_reset.log among them)"
    echo "0 passed, 1 failed"
    exit 1
fi

# Changed copies
sed 's/^BENCH PASS$/BENCH FAIL event 3: unexpected pair/' "$logs/bank_reset.log" > "$work/failed_run.log"
grep -v '^BANK matrix 1 ' "$logs/bank_reset.log" > "$work/no_monitor_line.log"

expect() {
    local name=$1 wanted=$2
    shift 2
    $check "$@" > "$work/$name.out" 2>&1
    local status=$?
    if [ "$wanted" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q '^bank coverage: PASS$' "$work/$name.out"; then
            echo "PASS $name passes"; passed=$((passed + 1))
        else
            echo "FAIL $name: expected to pass, status $status: $(grep -m3 '^FAIL' "$work/$name.out" | tr '\n' ' ')"
            failed=$((failed + 1))
        fi
    elif [ "$status" -eq 0 ]; then
        echo "FAIL $name: expected to fail, the check passed"; failed=$((failed + 1))
    elif ! grep -q "$wanted" "$work/$name.out"; then
        echo "FAIL $name: failed for another reason: $(grep -m3 '^FAIL' "$work/$name.out" | tr '\n' ' ')"
        failed=$((failed + 1))
    else
        echo "PASS $name fails as expected: $(grep -m1 "$wanted" "$work/$name.out")"; passed=$((passed + 1))
    fi
}

expect all_runs pass "${all[@]}"

# The workload's road seeds and matrix sets all lie in the first half
expect workload_alone '^FAIL road bank 1 never written$' "$logs/workload.log"
expect missing_log ': missing$' "${all[@]}" "$work/absent.log"
expect failed_run ': BENCH FAIL event 3' "${all[@]}" "$work/failed_run.log"
expect no_monitor_line ': no monitor line for matrix bank 1$' "${all[@]}" "$work/no_monitor_line.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
# The gate between global and detailed routing, on a good set of reports
# and on faulty copies: overflow, setup and hold misses, a pin over a limit,
# and a missing limits report
#   test_check_global_route.sh WORK_DIR
work=$1
here=$(dirname "$(readlink -f "$0")")
check="python3 $here/../../scripts/check_global_route.py --setup-limit -0.1 --overflow-limit 0"
mkdir -p "$work"
passed=0 failed=0

write_case() {  # name overflow slow_setup fast_hold violated
    local dir="$work/$1"
    mkdir -p "$dir"
    printf 'Final congestion report:\nLayer Resource Demand Usage Congestion\nTotal 2797350 460712 16.47%% 0 / 0 / %s\n' "$2" > "$dir/grt.log"
    printf 'slow   setup  wns %8.3f ns  tns      0.000 ns\nslow   hold   wns    0.225 ns  tns      0.000 ns\nfast   setup  wns    2.859 ns  tns      0.000 ns\nfast   hold   wns %8.3f ns  tns      0.000 ns\n' "$3" "$4" > "$dir/slack.txt"
    printf 'max slew\n\nPin Limit Slew Slack\n' > "$dir/limits.txt"
    [ "$5" = yes ] && echo 'u_ram.u_macro/A_DIN[23]    0.60    1.50   -0.91 (VIOLATED)' >> "$dir/limits.txt"
    [ "$5" = missing ] && rm "$dir/limits.txt"
}
run_case() {  # name expected
    local dir="$work/$1"
    if $check --log "$dir/grt.log" --slack "$dir/slack.txt" --limits "$dir/limits.txt" > "$dir/out.log" 2>&1; then
        result=pass
    else
        result=fail
    fi
    if [ "$result" = "$2" ]; then
        echo "PASS $1: the gate says $result"; passed=$((passed + 1))
    else
        echo "FAIL $1: the gate says $result, expected $2: $(tail -2 "$dir/out.log" | tr '\n' ' ')"; failed=$((failed + 1))
    fi
}

write_case good 0 1.049 0.118 no;        run_case good pass
write_case overflow 12 1.049 0.118 no;   run_case overflow fail
write_case setup 0 -0.300 0.118 no;      run_case setup fail
write_case hold 0 1.049 -0.010 no;       run_case hold fail
write_case limit 0 1.049 0.118 yes;      run_case limit fail
write_case nolimits 0 1.049 0.118 missing; run_case nolimits fail

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

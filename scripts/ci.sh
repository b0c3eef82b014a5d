#!/usr/bin/env bash
# Every check of a landing, in order; prints one line per step and the count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
        tail -n 15 "build/ci/$name.log" | sed 's/^/    /'
    fi
}

# A signoff run passes when its verdict is PASS, OPEN (misses on the pending
# lists) or PARTIAL (a run limited by --only or --early), and fails otherwise.
signoff_step() {
    signoff run signoff/koyukuk_tfp.toml "$@" || return 1
}

step model-test make model-test
step eco-rtl make eco-rtl
step version2-rtl make version2-rtl
step respin-rtl make respin-rtl
step bench signoff_step --only lock,design,bench --out build/signoff/bench
# The locked bench on release 1.7's RTL, which every version 1 build reads
step bench-spares signoff_step -D variant=spares --only lock,design,bench --out build/signoff/bench_spares
step bench-base signoff_step -D variant=base --only lock,design,bench --out build/signoff/bench_base
step mutants signoff_step --only mutants -j 8 --out build/signoff/mutants
step coverage signoff_step --only coverage -j 4 --out build/signoff/coverage
# The control repair's runs on the four configurations' copies, and on the
# copies without the repair, where each must fail
step repair-tests make repair-tests repair-tests-fail
step flow-ci make flow-ci FLOW_THREADS=8
step eco-hold make flow-eco-hold-test flow-eco-hold-test-fails FLOW_THREADS=8
step global-route-gate make flow-global-route-check-test
step flow-early make flow-early
step flow-equivalence make flow-equivalence FLOW_THREADS=8
# Release 1.7's layout: the base flow to GDS, the ECO and the spare-cell
# stage, with the islands check, its test, the spare-flop scan cases and
# the splice test
step spares make flow-spares spares-checks FLOW_THREADS=8
# Revision 2 in the metal of that layout, with the mask comparison against
# release 1.7's GDS and its test, the scan cases and the splice test
step version2 make flow-version2 version2-checks FLOW_THREADS=8

# Release 1.9's layout of the grade: revision 2 with the control repair,
# laid out anew, through placement with the same checks
step respin-flow-ci make respin-flow-ci FLOW_THREADS=8
step respin-flow-early make respin-flow-early
step respin-flow-equivalence make respin-flow-equivalence FLOW_THREADS=8

# The 130 MHz grade: its RTL copy, bench, mutants and coverage, its flow
# through placement with the same checks, and the test of its pin script
step grade130-rtl make grade130-rtl
step grade130-bench make grade130-bench
step grade130-mutants make grade130-mutants SIGNOFF_CORES=8
step grade130-coverage make grade130-coverage SIGNOFF_CORES=4
step grade130-flow-ci make grade130-flow-ci FLOW_THREADS=8
step grade130-pins-test make grade130-pins-test FLOW_THREADS=8
step grade130-flow-early make grade130-flow-early
step grade130-flow-equivalence make grade130-flow-equivalence FLOW_THREADS=8

# The compact derivative: its RTL copy, bench, mutants and coverage, its
# flow through placement with the same checks, and the test of the pin script
step compact-rtl make compact-rtl
step compact-bench make compact-bench
step compact-mutants make compact-mutants SIGNOFF_CORES=8
step compact-coverage make compact-coverage SIGNOFF_CORES=4
step compact-flow-ci make compact-flow-ci FLOW_THREADS=8
step compact-pins-test make compact-flow-pins-test
step compact-flow-early make compact-flow-early
step compact-flow-equivalence make compact-flow-equivalence FLOW_THREADS=8

# The banked 130 MHz grade: its RTL copy, bench, the banked table against
# the 512x64 wrapper, the bank counts of its bench runs with their test,
# each bank's enable stuck at 1 against the locked runs, mutants with
# bank_reset and, as a release counts them, on the locked runs alone,
# coverage, and its flow through placement with the same checks. It shares
# the 130 MHz grade's pin table, which the steps above built.
step banked-rtl make banked-rtl
step banked-bench make banked-bench
step banked-table-test make banked-table-test
step banked-bank-coverage make banked-bank-coverage-test
step banked-enable-faults make banked-enable-faults
step banked-mutants make banked-mutants SIGNOFF_CORES=8
step banked-mutants-locked make banked-mutants-locked SIGNOFF_CORES=8
step banked-coverage make banked-coverage SIGNOFF_CORES=4
step banked-flow-ci make banked-flow-ci FLOW_THREADS=8
step banked-flow-early make banked-flow-early
step banked-flow-equivalence make banked-flow-equivalence FLOW_THREADS=8

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

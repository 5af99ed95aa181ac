#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# run one step and count it
step() {
    local name=$1
    shift
    echo "ci: step $name"
    local start=$(date +%s)
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: $name passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $(( $(date +%s) - start )) s"
    fi
}

# run make targets for the 800 MHz block, the 900 MHz grade and the compact side by side, each in its own
# build folder
all_builds() {
    local log=$1
    shift
    make --no-print-directory "$@" > build/ci_$log.log 2>&1 &
    local block=$!
    make --no-print-directory "$@" GRADE=900 > build/ci_${log}_900.log 2>&1 &
    local grade=$!
    make --no-print-directory "$@" OUTLINE=compact > build/ci_${log}_compact.log 2>&1 &
    local compact=$!
    local status=0
    wait $block || status=1
    wait $grade || status=1
    wait $compact || status=1
    cat build/ci_$log.log build/ci_${log}_900.log build/ci_${log}_compact.log
    return $status
}

# start mutants and coverage beside the flow, they share no files
echo "ci: mutants and coverage start in the background"
make --no-print-directory mutants > build/ci_mutants.log 2>&1 &
mutants_pid=$!

# build the bench of the model bound case beside the flow; the case reuses a current build
echo "ci: the bench of the model bound case builds in the background"
mkdir -p build/checks/cases/model_order_limit
scripts/model_bench.sh build tb/itp_model.sv build/checks/cases/model_order_limit/bench > build/ci_model_bench.log 2>&1 &
model_bench_pid=$!

step bench all_builds bench bench
step a1-bench make --no-print-directory a1-bench
step a1-prove make --no-print-directory a1-prove
step flow all_builds place place timing
step early all_builds early early
step check-floorplan-900 make --no-print-directory check-floorplan GRADE=900
step check-floorplan make --no-print-directory check-floorplan
step check-scan make --no-print-directory check-scan
step check-spares make --no-print-directory check-spares
step check-slvt make --no-print-directory check-slvt
step grade-checks make --no-print-directory check-scan check-spares check-slvt GRADE=900
step check-floorplan-compact make --no-print-directory check-floorplan OUTLINE=compact
step compact-checks make --no-print-directory check-scan check-spares check-slvt OUTLINE=compact
step check-x-reset make --no-print-directory check-x-reset
step check-scan-shift make --no-print-directory check-scan-shift
wait "$model_bench_pid" || echo "ci: the early bench build failed, check-cases builds it again: $(tail -1 build/ci_model_bench.log)"
step check-cases make --no-print-directory check-cases
step prove make --no-print-directory prove
step prove-bad make --no-print-directory prove-bad

# collect the background run
echo "ci: waiting for mutants and coverage"
if wait "$mutants_pid"; then
    passed=$((passed + 1))
    echo "ci: mutants passed"
else
    failed=$((failed + 1))
    failures+=("mutants")
    echo "ci: mutants FAILED"
fi
tail -n 20 build/ci_mutants.log

if [ "$failed" -ne 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

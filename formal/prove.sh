#!/usr/bin/env bash
# Genkwa-ITP table invariant proof
set -uo pipefail

# Arguments: [RTL_DIR] [OUTPUT_DIR]; PROVE_TASKS=reach runs the cover task instead
project=$(cd "$(dirname "$0")/.." && pwd)
out=${2:-$project/build/formal}
read -r -a tasks <<< "${PROVE_TASKS:-bank0 bank1}"
name=prove
[ "${tasks[*]}" = reach ] && name=prove_reach

fail() {
    echo "CHECK $name FAIL: $*"
    exit 1
}

rtl=$(cd "${1:-$project/rtl}" 2> /dev/null && pwd) || fail "no RTL folder ${1:-}"

# Check the tools
for tool in sby yosys yosys-smtbmc yices-smt2 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
yosys -p "help read_slang" > /dev/null 2>&1 || fail "yosys has no read_slang"

# Gather the sources
for file in itp_clock_gate.v itp_sram_256x128.v itp_bank.v; do
    [ -f "$rtl/$file" ] || fail "missing $rtl/$file"
done
for file in itp_table.sby itp_table_formal.sv fakeram_256x128.sv formal_cells.v; do
    [ -f "$project/formal/$file" ] || fail "missing formal/$file"
done
mkdir -p "$out" || fail "cannot make $out"
rm -rf "$out/itp_table" "$out"/itp_table_* "$out/itp_table.sby"

# Point the job at the chosen RTL
sed -e "s#^\.\./rtl/#$rtl/#" \
    -e "s#^\(formal_cells\.v\|fakeram_256x128\.sv\|itp_table_formal\.sv\)\$#$project/formal/\1#" \
    "$project/formal/itp_table.sby" > "$out/itp_table.sby"
grep -q "^$rtl/itp_bank.v\$" "$out/itp_table.sby" || fail "the job does not name $rtl/itp_bank.v"
depth=$(awk '$1 == "proof:" && $2 == "depth" { print $3 }' "$out/itp_table.sby")
reach=$(awk '$1 == "reach:" && $2 == "depth" { print $3 }' "$out/itp_table.sby")
[ -n "$depth" ] && [ -n "$reach" ] || fail "no depth in formal/itp_table.sby"
echo "prove: RTL from $rtl; proof by k-induction of depth $depth steps ($((depth / 2)) core clock cycles)," \
    "cover to $reach steps"

# Run each task and judge its log
# A proof counts only when its base case and its induction both pass; a
# time-out, an induction that fails without a counterexample and an engine
# error all fail. The cover task must reach its cover statement.
faults=()
for task in "${tasks[@]}"; do
    echo "prove: task $task running"
    log="$out/itp_table_$task.log"
    limit=900
    [ "$task" = reach ] && limit=3600
    (cd "$out" && exec timeout $limit sby -f itp_table.sby "$task") > "$log" 2>&1 &
    pid=$!

    # report the solver's step once a minute
    seconds=0
    while kill -0 $pid 2> /dev/null; do
        sleep 1
        seconds=$((seconds + 1))
        if [ $((seconds % 60)) -eq 0 ]; then
            step=$(grep -o "in step [0-9]*" "$log" | tail -1)
            echo "prove: task $task: $seconds s${step:+, $step}"
        fi
    done
    wait $pid
    status=$?
    if [ $status -eq 124 ]; then
        echo "prove: task $task: timed out after $limit s"
        faults+=("task $task timed out after $limit s")
        continue
    fi
    if [ "$task" = reach ]; then
        grep -E "summary: +(reached cover|cover trace)" "$log" | sed "s/^.*summary: */prove: task $task: /"
        if [ $status -ne 0 ] || ! grep -q "reached cover statement itp_table_formal.two_slot_hit" "$log"; then
            faults+=("task $task did not reach two_slot_hit (sby exit $status)")
        fi
        continue
    fi
    basecase=$(grep -o "returned [a-zA-Z]* for basecase" "$log" | awk '{ print $2 }' | tail -1)
    induction=$(grep -o "returned [a-zA-Z]* for induction" "$log" | awk '{ print $2 }' | tail -1)
    echo "prove: task $task: base case ${basecase:-none}, induction ${induction:-none}, sby exit $status"
    grep -E "summary: +(failed assertion|counterexample trace)" "$log" | sed "s/^.*summary: */prove: task $task: /"
    if [ $status -ne 0 ] || [ "$basecase" != "pass" ] || [ "$induction" != "pass" ] || \
            ! grep -q "successful proof by k-induction" "$log" || ! grep -q "DONE (PASS, rc=0)" "$log"; then
        reason=$(grep -m1 -o "failed assertion .*" "$log")
        faults+=("task $task not proved (base case ${basecase:-none}, induction ${induction:-none})${reason:+, $reason}")
    fi
done

# Verdict
[ ${#faults[@]} -eq 0 ] || fail "${#faults[@]} fault(s), first: ${faults[0]}"
echo "CHECK $name PASS"

#!/usr/bin/env bash
# Genkwa-ITP bench of forced update reads across core resets, on the project's RTL or a copy of it
#
#   scripts/forced_read_bench.sh DIR [RTL_DIR]
#
# Builds tests/bench/genkwa_itp_forced_read_tb.sv with Verilator into DIR, with the RTL files of
# design.json taken from RTL_DIR (default rtl), runs +seed=1 at 1.25 ns and prints
# CHECK forced_read_bench PASS or CHECK forced_read_bench FAIL: <reason>. The sign-off command runs the
# same bench in its coverage and mutants checks ([[extra_bench]] in signoff/genkwa_itp_common.toml);
# this script serves the broken RTL copy of tests/cases/run_cases.sh.
set -uo pipefail
project=$(cd "$(dirname "$0")/.." && pwd)
cd "$project"

fail() {
    echo "CHECK forced_read_bench FAIL: $*"
    exit 1
}

[ $# -ge 1 ] && [ $# -le 2 ] || fail "usage: scripts/forced_read_bench.sh DIR [RTL_DIR]"
dir=$1
rtl=${2:-rtl}
[ -d "$rtl" ] || fail "missing RTL folder $rtl"
command -v verilator >/dev/null || fail "verilator is missing"
mkdir -p "$dir"
dir=$(cd "$dir" && pwd)

files=$(python3 -c 'import json, sys
d = json.load(open("design.json"))
names = [f for f in d["files"]]
assert all(f.startswith("rtl/") for f in names), "a design file outside rtl/"
print(" ".join(sys.argv[1] + "/" + f[4:] for f in names))' "$rtl") || fail "design.json could not be read"
for f in $files; do
    [ -f "$f" ] || fail "missing RTL file $f"
done

rm -rf "$dir/obj"
# shellcheck disable=SC2086
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$dir/obj" --top-module genkwa_itp_forced_read_tb -o bench -j 4 \
        -Itb -Itb/models scripts/model_bench/cells.sv $files tb/models/fakeram_256x128.v tb/itp_model.sv \
        tests/bench/genkwa_itp_forced_read_tb.sv > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    fail "the bench did not build, see $dir/build.log"
fi
[ -x "$dir/obj/bench" ] || fail "no bench binary in $dir/obj"

log=$dir/run.log
"$dir/obj/bench" +seed=1 +period_ns=1.25 > "$log" 2>&1
status=$?
last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
[ -n "$last" ] || fail "no BENCH line in $log (exit $status)"
grep -E "^BENCH FAIL at" "$log" | head -3
if [ "$last" != "BENCH PASS" ] || grep -q "^BENCH FAIL" "$log"; then
    fail "$(grep -m1 "^BENCH FAIL" "$log")"
fi
[ $status -eq 0 ] || fail "the bench exited with $status"
echo "CHECK forced_read_bench PASS"

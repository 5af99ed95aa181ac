#!/usr/bin/env bash
# Genkwa-ITP bench builds for the reference model's study and its failing case
#
#   scripts/model_bench.sh build MODEL DIR           build the bench with MODEL as tb/itp_model.sv into DIR
#   scripts/model_bench.sh run DIR LOG PLUSARGS...   one run; prints CHECK bench_run PASS or FAIL: <reason>
#   scripts/model_bench.sh study MODEL DIR           build, then every run of design.json at 1.25 and 1.111 ns
#                                                    with +model_digest; writes DIR/study.tsv
#
# The sign-off command builds and judges the bench on its own; these builds serve the model's
# study (largest enumeration, wall time, digests of the allowed answers) and the check that an
# exhausted enumeration bound fails a run. A run passes when its last line is BENCH PASS.
set -uo pipefail
project=$(cd "$(dirname "$0")/.." && pwd)
cd "$project"

fail() {
    echo "CHECK bench_run FAIL: $*"
    exit 1
}

build() {
    local model=$1
    local dir=$2
    [ -f "$model" ] || fail "missing model $model"
    command -v verilator >/dev/null || fail "verilator is missing"
    mkdir -p "$dir"
    dir=$(cd "$dir" && pwd)
    # a build of the same sources is kept
    local stamp
    stamp=$(cat design.json scripts/model_bench/cells.sv tb/genkwa_itp_tb.sv tb/models/fakeram_256x128.v rtl/*.v "$model" \
        | md5sum | cut -d' ' -f1)
    if [ -x "$dir/obj/bench" ] && [ "$(cat "$dir/stamp" 2>/dev/null)" = "$stamp" ]; then
        echo "model_bench: the build in $dir is current"
        return 0
    fi
    rm -rf "$dir/obj" "$dir/stamp"
    cp "$model" "$dir/itp_model.sv"
    local files
    files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"]))') \
        || fail "design.json could not be read"
    echo "model_bench: building in $dir"
    # shellcheck disable=SC2086
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$dir/obj" --top-module genkwa_itp_tb -o bench \
            -j 4 -O1 --output-split 5000 --output-split-cfuncs 500 -Itb -Itb/models scripts/model_bench/cells.sv $files tb/models/fakeram_256x128.v \
            "$dir/itp_model.sv" tb/genkwa_itp_tb.sv > "$dir/build.log" 2>&1; then
        tail -20 "$dir/build.log"
        fail "the bench did not build, see $dir/build.log"
    fi
    [ -x "$dir/obj/bench" ] || fail "no bench binary in $dir/obj"
    echo "$stamp" > "$dir/stamp"
}

# one run; the bench's own verdict is its last line
run() {
    local dir=$1
    local log=$2
    shift 2
    [ -x "$dir/obj/bench" ] || fail "no bench binary in $dir/obj"
    mkdir -p "$(dirname "$log")"
    local start end status
    start=$(date +%s.%N)
    "$dir/obj/bench" "$@" > "$log" 2>&1
    status=$?
    end=$(date +%s.%N)
    echo "model_bench: wall $(awk "BEGIN { printf \"%.3f\", $end - $start }") s" >> "$log"
    local last
    last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
    [ -n "$last" ] || fail "no BENCH line in $log (exit $status)"
    # the bench's closing lines name what failed
    grep -E "^BENCH " "$log" | tail -3
    if [ "$last" != "BENCH PASS" ]; then
        fail "$(grep -m1 "^BENCH FAIL" "$log")"
    fi
    grep -q "^BENCH FAIL" "$log" && fail "$(grep -m1 "^BENCH FAIL" "$log")"
    [ $status -eq 0 ] || fail "the bench exited with $status"
    echo "CHECK bench_run PASS"
}

study() {
    local model=$1
    local dir=$2
    build "$model" "$dir" || exit 1
    local table=$dir/study.tsv
    printf "period_ns\trun\tverdict\twall_s\tlargest\tlookups\n" > "$table"
    local runs
    mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
    [ ${#runs[@]} -gt 0 ] || fail "no bench runs in design.json"
    local period args name log verdict wall largest lookups
    for period in 1.25 1.111; do
        for args in "${runs[@]}"; do
            name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
            log=$dir/$period/$name.log
            # shellcheck disable=SC2086
            verdict=$(run "$dir" "$log" $args +model_digest ${MODEL_ARGS:-} +period_ns=$period | tail -1)
            verdict=${verdict#CHECK bench_run }
            wall=$(sed -n 's/^model_bench: wall \([0-9.]*\) s$/\1/p' "$log")
            largest=$(sed -n 's/^model: enumeration reached \([0-9]*\)$/\1/p' "$log" | tail -1)
            lookups=$(grep -c "^model: lookup " "$log")
            printf "%s\t%s\t%s\t%.2f\t%s\t%s\n" "$period" "$name" "$verdict" "$wall" "${largest:-none}" "$lookups" >> "$table"
            echo "model_bench: $period $name: $verdict, $wall s, largest ${largest:-none}"
        done
    done
}

case ${1:-} in
    build) shift; [ $# -eq 2 ] || fail "usage: build MODEL DIR"; build "$@" && echo "model_bench: built" ;;
    run) shift; [ $# -ge 2 ] || fail "usage: run DIR LOG PLUSARGS..."; run "$@" ;;
    study) shift; [ $# -eq 2 ] || fail "usage: study MODEL DIR"; study "$@" ;;
    *) fail "usage: scripts/model_bench.sh build|run|study ..." ;;
esac

#!/usr/bin/env bash
# Genkwa-ITP core clock tree report
set -uo pipefail

# Arguments: DATABASE [OUTPUT_DIR]; CLOCK_TREE_SPEF (or CLOCK_TREE_SPEF_SS, _FF) names extracted parasitics
project=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-}
out=${2:-$project/build/checks/clock_tree}

fail() {
    echo "CHECK clock_tree FAIL: $*"
    exit 1
}

# Bars: skew below 40 ps, mean latency at or below release 1.0's sign-off means
max_skew=${CLOCK_TREE_MAX_SKEW:-40}
declare -A max_latency=([SS]=${CLOCK_TREE_MAX_LATENCY_SS:-266.8} [FF]=${CLOCK_TREE_MAX_LATENCY_FF:-172.1})

[ -n "$database" ] || fail "no database given"
[ -f "$database" ] || fail "missing $database"
database=$(cd "$(dirname "$database")" && pwd)/$(basename "$database")
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)
if [ -n "${CLOCK_TREE_OFFSET_GROUPS:-}" ]; then
    [ -f "$CLOCK_TREE_OFFSET_GROUPS" ] || fail "missing offset group list $CLOCK_TREE_OFFSET_GROUPS"
    offset_groups=$(cd "$(dirname "$CLOCK_TREE_OFFSET_GROUPS")" && pwd)/$(basename "$CLOCK_TREE_OFFSET_GROUPS")
else
    offset_groups=
fi
cd "$project"

# Measure each corner in its own session, as sign-off does
verdicts=()
failed=0
for corner in SS FF; do
    spef_variable=CLOCK_TREE_SPEF_$corner
    spef=${!spef_variable:-${CLOCK_TREE_SPEF:-}}
    if [ -n "$spef" ]; then
        [ -f "$spef" ] || fail "$corner: missing $spef"
        spef=$(cd "$(dirname "$spef")" && pwd)/$(basename "$spef")
    fi
    echo "clock_tree: corner $corner, log in $out/$corner.log"
    log=$out/$corner.log
    CORNER=$corner CHECK_DB=$database CHECK_SPEF=$spef CLOCK_TREE_OUT=$out CLOCK_TREE_OFFSET_GROUPS=$offset_groups \
        CLOCK_TREE_MAX_SKEW=$max_skew CLOCK_TREE_MAX_LATENCY=${max_latency[$corner]} \
        openroad -exit -no_init -threads 3 scripts/clock_tree.tcl > "$log" 2>&1
    status=$?
    grep "^clock_tree:" "$log"
    verdict=$(grep "^clock_tree: $corner verdict " "$log" | tail -1)
    if [ $status -ne 0 ] || [ -z "$verdict" ]; then
        fail "$corner: the measurement did not run (exit $status): $(grep -v '^\[' "$log" | tail -1)"
    fi
    [ -f "$out/$corner.groups.tsv" ] || fail "$corner: no group table"
    [[ $verdict == *" verdict PASS: "* ]] || failed=1
    verdicts+=("$corner ${verdict#clock_tree: $corner verdict * }")
done

# Both corners give one verdict
summary=$(IFS=';'; echo "${verdicts[*]}" | sed 's/;/; /g')
if [ $failed -ne 0 ]; then
    echo "CHECK clock_tree FAIL: $summary (bars: skew below $max_skew ps, mean at most ${max_latency[SS]} ps SS, ${max_latency[FF]} ps FF)"
    exit 1
fi
echo "CHECK clock_tree PASS: $summary"

#!/usr/bin/env bash
# Genkwa-ITP A1 reserve check
set -uo pipefail

# Arguments: the final timing log at SS (logs/timing_final_ss.log) and the bar in ps (180 unless given)
log=${1:-}
bar=${2:-180}

fail() {
    echo "CHECK reserve FAIL: $*"
    exit 1
}

[ -n "$log" ] || fail "no timing log given"
[ -f "$log" ] || fail "missing $log"
grep -q "^timing: final, mode func, corner SS" "$log" || fail "$log is not the final timing at SS"

# Read each second_valid register's setup slack
lines=$(grep "^timing: second_valid register " "$log")
count=$(printf '%s\n' "$lines" | grep -c "setup slack")
[ "$count" -eq 2 ] || fail "expected the second_valid registers of two ports in $log, found $count"
status=0
while read -r line; do
    if [[ ! $line =~ ^timing:\ second_valid\ register\ (.+)\ \((lookup[01]_resp_second_valid)\)\ setup\ slack\ (-?[0-9]+\.[0-9])\ ps$ ]]; then
        fail "unparsed line: $line"
    fi
    register=${BASH_REMATCH[1]}
    port=${BASH_REMATCH[2]}
    slack=${BASH_REMATCH[3]}
    if awk -v slack="$slack" -v bar="$bar" 'BEGIN { exit !(slack >= bar) }'; then
        echo "reserve: $port register $register keeps $slack ps at SS (bar $bar ps)"
    else
        echo "reserve: $port register $register keeps only $slack ps at SS (bar $bar ps)"
        status=1
    fi
done <<< "$lines"

if [ $status -ne 0 ]; then
    fail "a second_valid register keeps less than $bar ps of setup slack at SS"
fi
echo "CHECK reserve PASS: both second_valid registers keep at least $bar ps at SS"

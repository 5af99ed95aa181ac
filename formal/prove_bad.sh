#!/usr/bin/env bash
# Genkwa-ITP table invariant proof on broken RTL copies
set -uo pipefail

# Arguments: [OUTPUT_DIR]
project=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$project/build/formal/bad}

fail() {
    echo "CHECK prove_bad FAIL: $*"
    exit 1
}

# Cases: name, line of rtl/itp_bank.v, sed expression, assertion that must fail
# The walker case fails in the base case. The update cases need a table past
# initialization, which the base case does not reach at this depth, so they
# fail in the induction step.
cases=(
    "walker_slot3|169|s/: 128'd0;/: {28'd0, 1'b1, 99'd0};/|table_way0"
    "allocate_slot1|461|s/if (k == 0) begin/if (k == 1) begin/|write_register"
    "invalid_slot_target|464|s/= 50'd0;/= {1'b0, 3'd0, compute_target_q};/|write_register"
)

mkdir -p "$out" || fail "cannot make $out"
caught=0
faults=()
for entry in "${cases[@]}"; do
    IFS='|' read -r name line expression assertion <<< "$entry"
    rtl="$out/$name/rtl"

    # copy the RTL and break one line
    rm -rf "${out:?}/$name"
    mkdir -p "$rtl"
    cp "$project"/rtl/*.v "$rtl"/
    sed -i "${line}${expression}" "$rtl/itp_bank.v"
    changed=$(diff "$project/rtl/itp_bank.v" "$rtl/itp_bank.v" | grep -c "^>")
    if [ "$changed" -ne 1 ]; then
        faults+=("$name: the change of line $line did not apply")
        continue
    fi
    echo "prove_bad: $name: itp_bank.v:$line now reads: $(sed -n "${line}p" "$rtl/itp_bank.v" | sed 's/^ *//')"

    # run the proof and require it to fail on the assertion
    "$project/formal/prove.sh" "$rtl" "$out/$name" > "$out/$name.log" 2>&1
    status=$?
    grep -E "^CHECK|failed assertion" "$out/$name.log" | sed "s/^/prove_bad: $name: /"
    if [ $status -ne 0 ] && grep -q "failed assertion itp_table_formal.$assertion " "$out/$name.log"; then
        caught=$((caught + 1))
    else
        faults+=("$name: the proof did not fail on $assertion (exit $status)")
    fi
done

# Verdict
echo "prove_bad: $caught of ${#cases[@]} broken copies failed the proof"
[ ${#faults[@]} -eq 0 ] || fail "${#faults[@]} fault(s), first: ${faults[0]}"
echo "CHECK prove_bad PASS"

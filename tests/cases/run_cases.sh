#!/usr/bin/env bash
# Genkwa-ITP checks on broken inputs
set -uo pipefail

# Arguments: [CASE...]; SOURCE_DB names the placed database to break
project=$(cd "$(dirname "$0")/../.." && pwd)
cases_dir=$project/tests/cases
build=$project/build/checks/cases
source_db=${SOURCE_DB:-$project/build/flow/9_place.odb}
export PROJECT_DIR=$project
cd "$project"
mkdir -p "$build"

expected=0
wrong=0

# Run a check that must fail on the broken item, and show its verdict and the line that names the item
expect_failure() {
    local name=$1
    local pattern=$2
    shift 2
    local log=$build/$name/check.log
    "$@" > "$log" 2>&1
    local status=$?
    local verdict
    local found
    verdict=$(grep -m1 "^CHECK " "$log")
    found=$(grep -m1 -E -- "$pattern" "$log" | sed 's/^ *//')
    if [ $status -ne 0 ] && [[ $verdict == *" FAIL: "* ]] && [ -n "$found" ]; then
        echo "case $name: $verdict"
        [[ $verdict == *"$(echo "$found" | sed -E 's/^.*FAULT:? //')"* ]] || echo "case $name: $found"
        expected=$((expected + 1))
    else
        echo "case $name: the check did not fail on the broken item (exit $status): ${verdict:-no verdict}"
        wrong=$((wrong + 1))
    fi
}

# Write a broken copy of the placed database
break_database() {
    local name=$1
    mkdir -p "$build/$name"
    if ! SOURCE_DB=$source_db CASE_DB=$build/$name/bad.odb \
            openroad -exit -no_init -threads 3 "$cases_dir/$name.tcl" > "$build/$name/make.log" 2>&1; then
        echo "case $name: the broken input could not be made, see $build/$name/make.log"
        wrong=$((wrong + 1))
        return 1
    fi
}

run_case() {
    local name=$1
    echo "case $name: preparing"
    case $name in
        floorplan_pin_east)
            break_database $name || return
            expect_failure $name "FAULT: port lookup0_valid is on the east edge" env CHECK_DB=$build/$name/bad.odb \
                openroad -exit -no_init -threads 3 scripts/check_floorplan.tcl
            ;;
        floorplan_macro_unmirrored)
            break_database $name || return
            expect_failure $name "FAULT: u_bank1/u_way0_a/u_ram is R0" env CHECK_DB=$build/$name/bad.odb \
                openroad -exit -no_init -threads 3 scripts/check_floorplan.tcl
            ;;
        floorplan_cell_in_keepout)
            break_database $name || return
            expect_failure $name "FAULT: spare_0_inv.* lies inside the keep-out of u_bank0/u_way1_b/u_ram" \
                env CHECK_DB=$build/$name/bad.odb openroad -exit -no_init -threads 3 scripts/check_floorplan.tcl
            ;;
        floorplan_wire_m8)
            break_database $name || return
            expect_failure $name "FAULT: signal net lookup0_valid has a wire on M8" env CHECK_DB=$build/$name/bad.odb \
                openroad -exit -no_init -threads 3 scripts/check_floorplan.tcl
            ;;
        scan_unstitched)
            break_database $name || return
            expect_failure $name "FAULT: chain 3: 0 scan sinks" env CHECK_DB=$build/$name/bad.odb \
                openroad -exit -no_init -threads 3 scripts/check_scan.tcl
            ;;
        spares_slvt)
            break_database $name || return
            expect_failure $name "FAULT: spare spare_5_.* is SLVT" env CHECK_DB=$build/$name/bad.odb \
                openroad -exit -no_init -threads 3 scripts/check_spares.tcl
            ;;
        spares_group_removed)
            break_database $name || return
            expect_failure $name "FAULT: the site at .* is more than 15.0 um from every spare group" \
                env CHECK_DB=$build/$name/bad.odb openroad -exit -no_init -threads 3 scripts/check_spares.tcl
            ;;
        slvt_over_cap)
            break_database $name || return
            expect_failure $name "FAULT: SLVT cells are" env CHECK_DB=$build/$name/bad.odb \
                openroad -exit -no_init -threads 3 scripts/check_slvt.tcl
            ;;
        x_reset_unreset_flop)
            # Drop the reset of lookupN_resp_valid
            mkdir -p "$build/$name"
            rm -rf "$build/$name/rtl"
            cp -r rtl "$build/$name/rtl"
            sed -i '/if (reset) begin/,/end else begin/{/resp_valid_q <= 1.b0;/d}' "$build/$name/rtl/itp_lookup_port.v"
            if cmp -s rtl/itp_lookup_port.v "$build/$name/rtl/itp_lookup_port.v"; then
                echo "case $name: the RTL edit found nothing to change"
                wrong=$((wrong + 1))
                return
            fi
            expect_failure $name "FAULT lookup0_resp_valid is x" scripts/sim_x_reset.sh "$build/$name/rtl" "$build/$name/sim"
            ;;
        bench_starve_count_unreset)
            # Drop the reset of the starvation counter of the banks: the bench of forced update reads across
            # core resets must fail
            mkdir -p "$build/$name"
            rm -rf "$build/$name/rtl"
            cp -r rtl "$build/$name/rtl"
            sed -i '/if (reset) begin/,/end else begin/{/starve_count_q <= 3.d0;/d}' "$build/$name/rtl/itp_bank.v"
            if [ "$(diff rtl/itp_bank.v "$build/$name/rtl/itp_bank.v" | grep -c '^<')" != 1 ]; then
                echo "case $name: the RTL edit did not remove exactly one line"
                wrong=$((wrong + 1))
                return
            fi
            expect_failure $name "BENCH FAIL at .*bank arbitration differs from every reading of the rules" \
                scripts/forced_read_bench.sh "$build/$name/bench" "$build/$name/rtl"
            ;;
        x_reset_a1_second_valid)
            # The reset check on the A1 sources (check-x-reset-a1): the patches applied to a copy, then the
            # reset of lookupN_resp_second_valid dropped from the patched lookup port
            mkdir -p "$build/$name"
            if ! scripts/a1_source.sh "$build/$name/src" eco/a1_change1.patch eco/a1_change2.patch \
                    > "$build/$name/patch.log" 2>&1; then
                echo "case $name: the A1 patches do not apply, see $build/$name/patch.log"
                wrong=$((wrong + 1))
                return
            fi
            cp "$build/$name/src/rtl/itp_lookup_port.v" "$build/$name/patched_lookup_port.v"
            sed -i '/if (reset) begin/,/end else begin/{/resp_second_valid_q <= 1.b0;/d}' "$build/$name/src/rtl/itp_lookup_port.v"
            if cmp -s "$build/$name/patched_lookup_port.v" "$build/$name/src/rtl/itp_lookup_port.v"; then
                echo "case $name: the RTL edit found nothing to change"
                wrong=$((wrong + 1))
                return
            fi
            expect_failure $name "FAULT lookup0_resp_second_valid is x" scripts/sim_x_reset.sh "$build/$name/src/rtl" \
                "$build/$name/sim"
            ;;
        scan_shift_enable_low)
            # Tie the scan enable of the 1000th scan flop low, which the connection trace cannot see
            mkdir -p "$build/$name"
            if ! CHECK_DB=$source_db CHECK_OUT=$build/$name openroad -exit -no_init -threads 3 \
                    scripts/scan_netlist.tcl > "$build/$name/make.log" 2>&1; then
                echo "case $name: the netlist could not be written"
                wrong=$((wrong + 1))
                return
            fi
            perl -pe 'if (/^\s*SDFH\w+\s/) { $flop++ } s/\.SE\([^)]*\)/.SE(1\x27b0)/ if $flop == 1000 && !$done && /\.SE\(/ && ++$done' \
                "$build/$name/netlist.v" > "$build/$name/broken.v"
            grep -c "SE(1'b0)" "$build/$name/broken.v" | sed "s/^/case $name: scan enables tied low: /"
            expect_failure $name "FAULT chain" env SCAN_NETLIST=$build/$name/broken.v \
                scripts/sim_scan_shift.sh "$source_db" "$build/$name"
            ;;
        model_order_limit)
            # The reference model's enumeration bound set low: the bench must end with the bound's BENCH FAIL line
            mkdir -p "$build/$name"
            if ! scripts/model_bench.sh build tb/itp_model.sv "$build/$name/bench" > "$build/$name/make.log" 2>&1; then
                echo "case $name: the bench could not be built, see $build/$name/make.log"
                wrong=$((wrong + 1))
                return
            fi
            expect_failure $name "BENCH FAIL: the order model hit its enumeration limit" scripts/model_bench.sh run \
                "$build/$name/bench" "$build/$name/run.log" +test=random +seed=2 +model_order_limit=16 +period_ns=1.25
            ;;
        a1_locality_clock_taper|a1_locality_unreleased_net|a1_locality_far_neighbour)
            # Small DEFs of a base and two revisions: the check must pass the good one and fail the bad one
            local fault=${name#a1_locality_}
            local pattern
            case $fault in
                clock_taper) pattern="clock net that differs: clock_net" ;;
                unreleased_net) pattern="that no marker released, first far_net" ;;
                far_neighbour) pattern="farther than 2.0 um from a changed net's wire, first neighbour_net" ;;
            esac
            mkdir -p "$build/$name"
            if ! python3 "$cases_dir/a1_locality_defs.py" "$build/$name" "$fault" > "$build/$name/make.log" 2>&1; then
                echo "case $name: the inputs could not be written, see $build/$name/make.log"
                wrong=$((wrong + 1))
                return
            fi
            if ! python3 scripts/check_a1_locality.py "$build/$name/base/final.def" "$build/$name/good/final.def" \
                    "$build/$name/good/reports" > "$build/$name/good.log" 2>&1; then
                echo "case $name: the check failed on the good revision: $(grep -m1 '^CHECK' "$build/$name/good.log")"
                wrong=$((wrong + 1))
                return
            fi
            expect_failure $name "$pattern" python3 scripts/check_a1_locality.py "$build/$name/base/final.def" \
                "$build/$name/bad/final.def" "$build/$name/bad/reports"
            ;;
        port_clocks_no_tree)
            mkdir -p "$build/$name"
            expect_failure $name "no clock tree in this database" scripts/report_port_clocks.sh "$source_db" "$build/$name"
            ;;
        *)
            echo "case $name: unknown"
            wrong=$((wrong + 1))
            ;;
    esac
}

all=(floorplan_pin_east floorplan_macro_unmirrored floorplan_cell_in_keepout floorplan_wire_m8 scan_unstitched
     spares_slvt spares_group_removed slvt_over_cap
     x_reset_unreset_flop bench_starve_count_unreset x_reset_a1_second_valid scan_shift_enable_low port_clocks_no_tree model_order_limit
     a1_locality_clock_taper a1_locality_unreleased_net a1_locality_far_neighbour)
[ -f "$source_db" ] || { echo "missing $source_db"; exit 1; }
for name in "${@:-${all[@]}}"; do
    run_case "$name"
done
echo "cases: $expected failed as expected, $wrong did not"
[ $wrong -eq 0 ]

# Genkwa-ITP fill and final database

source flow/scripts/common.tcl
set ::clock_tree_built 1
open_stage 13_eco

# Fill every free site, decap first, and keep the taps
# Each gap takes fill of its neighbours' Vt, so every flavour is offered.
set fill_masters {}
foreach vt {L R SL} {
    foreach size {10 6 4 2 1} {
        lappend fill_masters DECAPx${size}_ASAP7_75t_$vt
    }
    lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# Count what the block holds
set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        set type MACRO
    }
    dict incr counts $type
}
puts "final: instances by type: $counts"

# Checks on the final block
check_spares
check_macros
check_supplies 1
report_design_area

# Write the database and the DEF before any extraction, which would drop the router's patches
save_stage final
write_def $build_dir/final.def
puts "final: wrote $build_dir/final.odb and $build_dir/final.def"

# Spare gates and ties must be wired on M2 and above, so that a metal-only revision leaves M1 alone
source flow/scripts/spare_wires.tcl
check_spare_wires $build_dir/final.def

# Genkwa-ITP static IR drop estimate

source flow/scripts/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "9_place"}]
open_stage $stage
file mkdir $build_dir/reports
estimate_parasitics -placement

# Power at the typical corner
# Logic toggles at the tool's default input activity; each SRAM draws the specification's 4 mW, scaled
# with the clock to 4.5 mW in the 900 MHz grade.
set sram_mw [expr {[info exists ::env(GRADE)] && $::env(GRADE) eq "900" ? 4.5 : 4.0}]
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_mw / 1000}]
        incr srams
    }
}
report_power
puts [format "ir: %d SRAMs at %.1f mW" $srams $sram_mw]

# Feed each rail from bumps on a 50 um pitch, as the chip grid lands on the M9 straps.
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 2 -bump_interval 1
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type BUMPS \
        -voltage_file $build_dir/reports/${stage}_ir_$net.csv
}

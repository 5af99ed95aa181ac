# Genkwa-ITP hand-off views of one corner

source flow/scripts/common.tcl
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
file mkdir $handoff_dir
set read_lefs 0
source flow/scripts/libraries.tcl

# Refuse several corners
# With several corners loaded the fast view would take the slow corner's delays, so each corner is
# written in a session of its own. The SS session also writes the LEF, the netlist and the SDCs.
if {[llength $corner] != 1} {
    error "handoff: one corner a session, CORNER is '$corner'"
}
read_db $build_dir/final.odb
set ::clock_tree_built 1

# Constraints of each mode, flattened, with the port drive of the integration
if {$corner eq "SS"} {
    foreach mode {shift func} {
        read_constraints flow/constraints/genkwa_itp_$mode.sdc
        write_sdc -digits 3 $handoff_dir/genkwa_itp_$mode.sdc
        puts "handoff: wrote $handoff_dir/genkwa_itp_$mode.sdc"
    }
    write_abstract_lef -bloat_occupied_layers $handoff_dir/genkwa_itp.lef
    write_verilog -remove_cells {*FILLER* DECAP* TAPCELL*} $handoff_dir/genkwa_itp.v
    file copy -force $build_dir/final.spef $handoff_dir/genkwa_itp.spef
    file copy -force $build_dir/final.gds $handoff_dir/genkwa_itp.gds
    puts "handoff: wrote genkwa_itp.lef, .v, .spef and .gds"
}

# Timing view of the functional mode, without the port drive and load that the block's own sign-off
# assumes: the driving cell would be counted into every arc, and the chip's own drivers and loads time
# the ports at integration. The two commands are skipped while the SDC is read.
rename set_driving_cell sdc_set_driving_cell
rename set_load sdc_set_load
proc set_driving_cell {args} {}
proc set_load {args} {}
read_constraints flow/constraints/genkwa_itp_func.sdc
rename set_driving_cell {}
rename set_load {}
rename sdc_set_driving_cell set_driving_cell
rename sdc_set_load set_load
set_parasitics
read_spef $build_dir/final.spef
set lib $handoff_dir/genkwa_itp_[string tolower $corner].lib
write_timing_model -library_name genkwa_itp_[string tolower $corner] -cell_name genkwa_itp $lib
puts "handoff: wrote $lib"

# Genkwa-ITP hand-off views

source flow/scripts/common.tcl
if {![info exists ::env(HANDOFF_DIR)]} {
    error "handoff: HANDOFF_DIR is not set"
}
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
set read_lefs 0
source flow/scripts/libraries.tcl

# Refuse several corners
# With several corners loaded the fast view would take the slow corner's delays, so each corner is
# written in a session of its own.
if {[llength $corner] != 1} {
    error "handoff: one corner a session, CORNER is '$corner'"
}

# Pick the views of this session
# A constraint once read stays in the session, so the SDCs are written in a session without the Liberty
# view. Their drive and load would otherwise reach the arcs, and a SPEF read before them would move the
# reference pins of the port budgets away from those of the block's own sign-off.
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : ""}]
if {$views ni {liberty layout}} {
    error "handoff: VIEWS must be liberty or layout, not '$views'"
}

# Check the revision's final files
foreach file {final.odb final.spef final.gds} {
    if {![file isfile $build_dir/$file]} {
        error "handoff: missing $build_dir/$file"
    }
}

# Seconds since the previous step
set start [clock milliseconds]
proc elapsed {} {
    set now [clock milliseconds]
    set seconds [format %.1f [expr {($now - $::start) / 1000.0}]]
    set ::start $now
    return $seconds
}

read_db $build_dir/final.odb
set ::clock_tree_built 1
puts "handoff: read $build_dir/final.odb in [elapsed] s"

if {$views eq "liberty"} {
    # Timing view of the functional mode, without the port drive and load that the block's own sign-off
    # assumes: the driving cell would be counted into every arc, and the chip's own drivers and loads time
    # the ports at integration. The two commands are skipped while the SDC is read.
    rename set_driving_cell sdc_set_driving_cell
    rename set_load sdc_set_load
    proc set_driving_cell {args} {}
    proc set_load {args} {}
    read_constraints $::mode_sdc_dir/genkwa_itp_func.sdc
    rename set_driving_cell {}
    rename set_load {}
    rename sdc_set_driving_cell set_driving_cell
    rename sdc_set_load set_load
    set_parasitics
    read_spef $build_dir/final.spef
    set lib $handoff_dir/genkwa_itp_[string tolower $corner].lib
    write_timing_model -library_name genkwa_itp_[string tolower $corner] -cell_name genkwa_itp $lib
    puts "handoff: wrote $lib in [elapsed] s"
}

if {$views eq "layout"} {
    # Constraints of each mode, flattened, with the port drive of the integration
    foreach mode {shift func} {
        read_constraints $::mode_sdc_dir/genkwa_itp_$mode.sdc
        write_sdc -digits 3 $handoff_dir/genkwa_itp_$mode.sdc
        puts "handoff: wrote $handoff_dir/genkwa_itp_$mode.sdc in [elapsed] s"
    }

    # Layout views and copies of the final files
    write_abstract_lef -bloat_occupied_layers $handoff_dir/genkwa_itp.lef
    puts "handoff: wrote $handoff_dir/genkwa_itp.lef in [elapsed] s"
    write_verilog -remove_cells {*FILLER* DECAP* TAPCELL*} $handoff_dir/genkwa_itp.v
    puts "handoff: wrote $handoff_dir/genkwa_itp.v in [elapsed] s"
    # Copy the files themselves, because Tcl's file copy keeps a link as a link.
    foreach {file copy} {final.spef genkwa_itp.spef final.gds genkwa_itp.gds final.odb genkwa_itp.odb} {
        exec cp --dereference $build_dir/$file $handoff_dir/$copy
        puts "handoff: wrote $handoff_dir/$copy in [elapsed] s"
    }
}

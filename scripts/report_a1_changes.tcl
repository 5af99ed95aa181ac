# Genkwa-ITP A1 change record
#
# Reads a revision A1's final database and SPEF at SS with the func constraints, its A1 stage log and the
# final SS timing logs of the revision and of its base, and writes reports/a1_changes.txt in the revision's
# folder: the spares used by kind and group with their distance from the target point, each net that the
# change creates or extends with its routed length, its worst slew at SS and its worst setup slack, the
# reserve consumed on each second_valid register, and the nets longer than a reference length.
# Environment: BUILD_DIR (the revision), BASE_DIR (its base), A1_LONGEST_REFERENCE_UM (the reference
# length), CORNER (SS).
# The record is a report: the slew, setup and cell limits are judged by the sign-off command.

source flow/scripts/common.tcl
set read_lefs 0
source flow/scripts/libraries.tcl
foreach name {BASE_DIR A1_LONGEST_REFERENCE_UM} {
    if {![info exists ::env($name)]} {
        error "a1_changes: $name is not set"
    }
}
set base_dir $::env(BASE_DIR)
set reference_um $::env(A1_LONGEST_REFERENCE_UM)
set slew_limit_ns 0.32
set eco_log $build_dir/logs/a1_eco.log
foreach file [list $build_dir/final.odb $build_dir/final.spef $eco_log \
                  $build_dir/logs/timing_final_ss.log $base_dir/logs/timing_final_ss.log] {
    if {![file exists $file]} {
        error "a1_changes: missing $file"
    }
}

read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints $::mode_sdc_dir/genkwa_itp_func.sdc
set_parasitics
read_spef $build_dir/final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The A1 stage's log: the spares it took and the pins it moved
set spares {}
set gained [dict create]
set lost [dict create]
set file [open $eco_log]
while {[gets $file line] >= 0} {
    if {[regexp {^a1: (spare_(\d+)_\S+)\s+(\S+)\s+at \(\s*([-0-9.]+),\s*([-0-9.]+)\) um for (.*), ([0-9.]+) um from its target$} \
            $line -> inst group master x y purpose distance]} {
        lappend spares [list $inst $group $master $x $y $purpose $distance]
    } elseif {[regexp {^a1: (\S+)/(\S+) (\S+) -> (\S+)$} $line -> inst pin old new]} {
        dict lappend gained $new "$inst/$pin"
        if {$old ne "-"} {
            dict lappend lost $old "$inst/$pin"
        }
    }
}
close $file
if {![llength $spares] || ![dict size $gained]} {
    error "a1_changes: no spare or no reconnection found in $eco_log"
}

set out [open $build_dir/reports/a1_changes.txt w]
proc say {line} {
    global out
    puts $out $line
    puts "a1_changes: $line"
}
say "A1 change record of [file normalize $build_dir/final.odb], SPEF at $corner, func constraints"

# Spares by kind, Vt and group
set kinds [dict create]
say "spares used: [llength $spares]"
foreach spare $spares {
    lassign $spare inst group master x y purpose distance
    set vt [expr {[string match *_L $master] ? "LVT" : ([string match *_R $master] ? "RVT" : "other")}]
    dict incr kinds "[regsub {_ASAP7_75t_\w+$} $master {}] $vt"
    say [format "spare %-20s group %-3s %-4s %-24s at (%6.1f, %6.1f) um, %5.1f um from its target, for %s" \
        $inst $group $vt $master $x $y $distance $purpose]
}
dict for {kind count} [lsort -stride 2 -index 0 $kinds] {
    say "spares of kind $kind: $count"
}

# Routed length of a net's wire in um: the sum of its segments on every layer (eco/a1_wires.tcl reads them)
source eco/a1_wires.tcl
proc wire_length {net} {
    global dbu
    set length 0
    foreach shape [read_wire $net] {
        if {[lindex $shape 0] ne "segment"} continue
        lassign $shape - - - x1 y1 - x2 y2
        incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    return [expr {$length / double($dbu)}]
}

# Worst slew over a net's pins at this corner, and the worst setup slack through its driver
proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [get_pins [$iterm getName /]]
        if {$pin eq ""} {
            error "a1_changes: no timing pin [$iterm getName /]"
        }
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

proc net_slack {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [get_property [get_pins [$driver getName /]] slack_max]
}

# Nets the change creates (named a1_*) or extends (any other net that gains a pin)
set longest_name ""
set longest 0.0
set over {}
set slew_over {}
say [format "%-44s %-8s %5s %9s %10s %12s" net kind pins length_um slew_ns setup_slack_ns]
foreach name [lsort [dict keys $gained]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "a1_changes: net $name of the A1 log is not in the database"
    }
    set kind [expr {[string match a1_* $name] ? "created" : "extended"}]
    set length [wire_length $net]
    set slew_ps [net_slew $net]
    set slew [expr {$slew_ps / 1000.0}]
    set slack [net_slack $net]
    set slack_text [expr {$slack eq "" || $slack > 1e20 ? "unconstrained" : [format %.4f [expr {$slack / 1000.0}]]}]
    say [format "%-44s %-8s %5d %9.1f %10.4f %12s" $name $kind [llength [$net getITerms]] $length $slew $slack_text]
    if {$length > $longest} {
        set longest $length
        set longest_name $name
    }
    if {$length > $reference_um} {
        lappend over [format "%s: %.1f um, slew %.4f ns, setup slack %s ns" $name $length $slew $slack_text]
    }
    if {$slew >= $slew_limit_ns} {
        lappend slew_over $name
    }
}
say [format "nets created or extended: %d, longest %s at %.1f um" [dict size $gained] $longest_name $longest]
say "nets that lose a pin: [dict size $lost] ([join [lsort [dict keys $lost]] {, }])"
say [format "nets longer than the reference %.1f um: %d" $reference_um [llength $over]]
foreach line $over {
    say "  $line"
}
say [format "nets at or over %.2f ns of slew at %s: %d %s" $slew_limit_ns $corner [llength $slew_over] [join $slew_over {, }]]

# Reserve consumed on the second_valid registers, from the final SS timing of the base and the revision
proc reserve_slacks {log} {
    set slacks [dict create]
    set file [open $log]
    while {[gets $file line] >= 0} {
        if {[regexp {^timing: second_valid register \S+ \((\S+)\) setup slack (-?[0-9.]+) ps$} $line -> port slack]} {
            dict set slacks $port $slack
        }
    }
    close $file
    if {[dict size $slacks] != 2} {
        error "a1_changes: $log gives [dict size $slacks] second_valid slacks, not 2"
    }
    return $slacks
}
set base_slacks [reserve_slacks $base_dir/logs/timing_final_ss.log]
set a1_slacks [reserve_slacks $build_dir/logs/timing_final_ss.log]
dict for {port slack} $base_slacks {
    if {![dict exists $a1_slacks $port]} {
        error "a1_changes: no second_valid slack for $port in the revision"
    }
    set after [dict get $a1_slacks $port]
    say [format "reserve %s: %.1f ps in the base, %.1f ps in A1, %.1f ps consumed" $port $slack $after \
        [expr {$slack - $after}]]
}
close $out

# Lists for the picture of the change: the nets by kind and the spares used
set list [open $build_dir/reports/a1_changed_nets.txt w]
foreach name [lsort [dict keys $gained]] {
    puts $list "[expr {[string match a1_* $name] ? "created" : "extended"}] $name"
}
foreach spare $spares {
    puts $list "spare [lindex $spare 0]"
}
close $list
puts "a1_changes: written to $build_dir/reports/a1_changes.txt and a1_changed_nets.txt"

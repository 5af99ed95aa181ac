# Genkwa-ITP pad fit trial on A0

source eco/a1_wires.tcl
foreach name {TRIAL_SOURCE_DB TRIAL_DB} {
    if {![info exists ::env($name)]} {
        error "pad trial: $name is not set"
    }
}
puts "pad trial: reading $::env(TRIAL_SOURCE_DB)"
read_db $::env(TRIAL_SOURCE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m2_width [[$tech findLayer M2] getWidth]

# Index the V1 and M2 shapes of every routed net, in bins of 1 um
# Power rails on M2 run along the rows, so a via that keeps its track keeps its distance to them and
# they are left out.
proc add_to_index {net boxes} {
    foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        if {$layer ni {M2 V1}} continue
        for {set bx [expr {$x1 / 1000}]} {$bx <= $x2 / 1000} {incr bx} {
            for {set by [expr {$y1 / 1000}]} {$by <= $y2 / 1000} {incr by} {
                dict lappend ::wire_index "$layer $bx $by" [list [$net getName] $box]
            }
        }
    }
}

set ::wire_index [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set boxes {}
    foreach shape [read_wire $net] {
        lappend boxes {*}[shape_boxes $shape]
    }
    add_to_index $net $boxes
}

# Test new V1 and M2 boxes against every other net
# The distances are the LEF's: 32 nm between M2 ends on one track (ENDTOEND 0.031), 20 nm between
# convex corners on the next track, 18 nm across, and 30 nm from V1 to V1 in any direction (the
# deck's corner rule for cuts without an M2 end cap).
proc clear_of_others {net boxes} {
    set name [$net getName]
    foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        for {set bx [expr {($x1 - 40) / 1000}]} {$bx <= ($x2 + 40) / 1000} {incr bx} {
            for {set by [expr {($y1 - 40) / 1000}]} {$by <= ($y2 + 40) / 1000} {incr by} {
                if {![dict exists $::wire_index "$layer $bx $by"]} continue
                foreach item [dict get $::wire_index "$layer $bx $by"] {
                    lassign $item other other_box
                    if {$other eq $name} continue
                    lassign $other_box - p q r t
                    set dx [expr {max($p - $x2, $x1 - $r, 0)}]
                    set dy [expr {max($q - $y2, $y1 - $t, 0)}]
                    if {$layer eq "V1"} {
                        if {$dx * $dx + $dy * $dy < 900} { return 0 }
                    } elseif {$dy == 0 && $dx < 32} {
                        return 0
                    } elseif {$dy > 0 && $dy < 18} {
                        return 0
                    } elseif {$dy > 0 && $dx > 0 && $dx * $dx + $dy * $dy < 400} {
                        return 0
                    }
                }
            }
        }
    }
    return 1
}

# Collect the nets that A1 may reconnect
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_\d+_tie$|^u_events/u_reserved_tie\d$} $name]} {
        dict set nets [[$inst findITerm L] getNet] 1
    } elseif {[regexp {^u_lookup_port\d/resp_second_valid_q} $name] && [[$inst getMaster] isSequential]} {
        dict set nets [[$inst findITerm D] getNet] 1
    }
}
puts "pad trial: [dict size $nets] nets"

# Slide each pad past its pin along its M2 track
# The nearest place inside the pin that keeps every spacing wins, and the M2 wire is drawn on to it.
set moved 0
set left 0
foreach net [dict keys $nets] {
    set shapes [read_wire $net]
    set changed 0
    foreach item [net_pads $net [$net getITerms]] {
        lassign $item shape pad touched
        if {[llength $touched] != 1} continue
        set iterm [lindex $touched 0]
        if {![area_outside $pad [pin_m1 $iterm]]} continue
        lassign $shape - via layer type x y
        lassign $pad - x1 y1 x2 y2
        set half [expr {($x2 - $x1) / 2}]
        set candidates {}
        foreach box [pin_m1 $iterm] {
            lassign $box - a b c d
            for {set candidate [expr {$a + $half}]} {$candidate <= $c - $half} {incr candidate} {
                set place [list M1 [expr {$candidate - $half}] $y1 [expr {$candidate + $half}] $y2]
                if {![area_outside $place [pin_m1 $iterm]]} {
                    lappend candidates [list [expr {abs($candidate - $x)}] $candidate]
                }
            }
        }
        set best {}
        foreach candidate [lsort -integer -index 0 $candidates] {
            set candidate [lindex $candidate 1]
            set added [concat [shape_boxes [list via $via $layer $type $candidate $y]] \
                [shape_boxes [list segment M2 $type $x $y {} $candidate $y {} $m2_width]]]
            if {[clear_of_others $net $added]} {
                set best $candidate
                break
            }
        }
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$best eq ""} {
            puts "pad trial: $pin: pad at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um finds no clear place on its track"
            incr left
            continue
        }
        lset shapes [lsearch -exact $shapes $shape] [list via $via $layer $type $best $y]
        set extension [list segment M2 $type $x $y {} $best $y {} $m2_width]
        lappend shapes $extension
        add_to_index $net [concat [shape_boxes [list via $via $layer $type $best $y]] [shape_boxes $extension]]
        set changed 1
        incr moved
    }
    if {$changed} {
        write_wire $net $shapes
    }
}
puts "pad trial: $moved pads moved, $left left past their pins"

write_db $::env(TRIAL_DB)
puts "pad trial: wrote $::env(TRIAL_DB)"

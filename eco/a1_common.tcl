# Genkwa-ITP A1 netlist queries and edits

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Centre of a cell in um
proc cell_centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
    if {![llength $points]} {
        error "a1: centroid of no points"
    }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Register name without the synthesis suffix and escapes
proc register_name {inst} {
    return [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Registers by RTL name
set registers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set registers [register_name $inst] $inst
    }
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "a1: no register $name"
    }
    return [dict get $registers $name]
}

# Cell that drives a net past buffers and inverters, and whether the net holds its inverse
# A QN output counts as an inversion, so the answer is the register's value.
proc net_source {net} {
    set inverted 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list NULL $inverted]
        }
        set inst [$driver getInst]
        if {[is_repeater $inst]} {
            if {[string match INV* [[$inst getMaster] getName]]} {
                set inverted [expr {!$inverted}]
            }
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {[[$driver getMTerm] getName] eq "QN"} {
            set inverted [expr {!$inverted}]
        }
        return [list $inst $inverted]
    }
}

# Nets that carry a net's signal through buffers and inverters, as {net inverted} pairs
proc carried_nets {net inverted} {
    set found {}
    set queue [list [list $net $inverted]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lappend found $item
        lassign $item net inverted
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || ![is_repeater $inst]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} continue
            lappend queue [list $out [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]]
        }
    }
    return $found
}

# Nets that hold a register's value, or with inverse 1 its complement
proc value_nets {name inverse} {
    set nets {}
    foreach item [carried_nets [[[register $name] findITerm QN] getNet] 1] {
        lassign $item net inverted
        if {$inverted == $inverse} {
            lappend nets $net
        }
    }
    return $nets
}

# Of several nets that carry one signal, the one with a load or driver nearest to a point
proc nearest_net {nets point} {
    set best {}
    set best_distance 1e9
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set d [distance [cell_centre [$iterm getInst]] $point]
            if {$d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
    }
    if {$best eq ""} {
        error "a1: no net to tap near $point"
    }
    return $best
}

# Free spare cells by kind
# A spare gate is free while every input is on its group's tie net and its output drives nothing. A
# spare flop is free while its D is on the tie net, since its clock and scan pins are wired in A0.
proc on_tie {iterm} {
    set net [$iterm getNet]
    return [expr {$net ne "NULL" && [string match spare_*_low [$net getName]]}]
}

set free_spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_} [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} continue
    if {![regexp {^([A-Z0-9]+x\d+)_} [[$inst getMaster] getName] -> kind]} continue
    if {[[$inst getMaster] isSequential]} {
        set free [on_tie [$inst findITerm D]]
    } else {
        set free 1
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal] && ![on_tie $iterm]} {
                set free 0
            } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set free 0
            }
        }
    }
    if {$free} {
        dict lappend free_spares $kind $inst
    }
}
dict for {kind insts} $free_spares {
    puts "a1: [llength $insts] free spare $kind"
}

# Take the free spare of a kind nearest to a point
proc take_spare {kind point purpose} {
    global free_spares
    if {![dict exists $free_spares $kind] || ![llength [dict get $free_spares $kind]]} {
        error "a1: no free spare $kind left for $purpose"
    }
    set best {}
    set best_distance 1e9
    foreach inst [dict get $free_spares $kind] {
        set d [distance [cell_centre $inst] $point]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]
    puts [format "a1: %-24s %-22s at (%6.1f, %6.1f) um for %s, %.1f um from its target" [$best getName] \
        [[$best getMaster] getName] {*}[cell_centre $best] $purpose $best_distance]
    return $best
}

# Edits
# Every pin that leaves a net is kept in released, so that the net's wire can be cut back to its
# other pins, and every net that gains a pin is routed again.
set released [dict create]
set gained [dict create]

proc new_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        error "a1: net $name exists already"
    }
    return [odb::dbNet_create $block $name]
}

proc reconnect {inst pin net} {
    global released gained
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "a1: [$inst getName] has no pin $pin"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} {
            error "a1: [$inst getName]/$pin is on [$net getName] already"
        }
        dict lappend released [$old getName] $iterm
        $iterm disconnect
    }
    $iterm connect $net
    dict set gained [$net getName] $net
    $inst setDoNotTouch $kept
    puts "a1: [$inst getName]/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] -> [$net getName]"
}

# Connect a spare gate: its output to a new net, each input to a net
proc place_gate {inst output inputs} {
    set net [new_net $output]
    reconnect $inst Y $net
    foreach {pin input} $inputs {
        reconnect $inst $pin $input
    }
    return $net
}

# Genkwa-ITP A1 change 2: sticky queue-overflow flags

# Nets that hold a register's value in the wanted polarity, through a spare inverter if none does
proc polar_nets {name inverse point} {
    set nets [value_nets $name $inverse]
    if {[llength $nets]} {
        return $nets
    }
    set other [value_nets $name [expr {!$inverse}]]
    set gate [take_spare INVx1 $point "[expr {$inverse ? {complement} : {value}}] of $name"]
    return [list [place_gate $gate a1_[regsub -all {[^A-Za-z0-9]+} $name _]_[expr {$inverse ? {n} : {p}}] \
        [list A [nearest_net $other [cell_centre $gate]]]]]
}

# Find the drop pulse of each queue
set drops [dict create]
foreach net [$block getNets] {
    if {[regexp {^resolve_dropped\\?\[(\d)\\?\]$} [$net getName] -> port]} {
        dict set drops $port $net
    }
}
if {[lsort [dict keys $drops]] ne {0 1}} {
    error "a1: found drop nets for queues [dict keys $drops], expected 0 and 1"
}

# Find the clear command's change detector
# The counters clear when the synchronized clear toggle differs from its reference, so the netlist
# holds an XOR or XNOR of the two registers.
set toggle u_events/u_fabric_sync/stage2\[1\]
set reference u_events/clear_request_reference_q
set want [lsort [list $toggle $reference]]
set detector {}
foreach inst [$block getInsts] {
    if {![regexp {^X(N?)OR2} [[$inst getMaster] getName] -> negated]} continue
    set sources {}
    set polarity [expr {$negated eq "N"}]
    foreach pin {A B} {
        lassign [net_source [[$inst findITerm $pin] getNet]] source inverted
        if {$source eq "NULL"} break
        lappend sources [register_name $source]
        set polarity [expr {$polarity ^ $inverted}]
    }
    if {[lsort $sources] eq $want} {
        set detector [list [[$inst findITerm Y] getNet] $polarity]
        break
    }
}
if {![llength $detector]} {
    error "a1: no XOR of $toggle and $reference"
}
lassign $detector change_net unchanged
puts "a1: clear change detector [$change_net getName], [expr {$unchanged ? {high while unchanged} : {high on a change}}]"

# Build the clear strobe of the flags next to the detector
# The flags clear on the synchronized core reset or on a clear command seen outside the fabric reset.
# The core reset needs no gating of its own there, since it clears the flags anyway.
set here [cell_centre [[$change_net getFirstOutput] getInst]]
if {$unchanged} {
    set fabric_reset [polar_nets u_events/u_fabric_sync/stage2\[2\] 0 $here]
    set gate [take_spare NOR2x1 $here "clear command outside the fabric reset"]
    set command [place_gate $gate a1_overflow_clear_command [list A $change_net B [nearest_net $fabric_reset [cell_centre $gate]]]]
} else {
    set fabric_idle [polar_nets u_events/u_fabric_sync/stage2\[2\] 1 $here]
    set gate [take_spare AND2x2 $here "clear command outside the fabric reset"]
    set command [place_gate $gate a1_overflow_clear_command [list A $change_net B [nearest_net $fabric_idle [cell_centre $gate]]]]
}
set reset_nets [value_nets u_core_reset_sync/stage2 0]
set gate [take_spare OR2x2 $here "overflow clear"]
set clear [place_gate $gate a1_overflow_clear [list A [nearest_net $reset_nets [cell_centre $gate]] B $command]]

# Build each port's flag on a spare flop between its drop pulse and its snapshot bit
# The spare flop holds the flag and gives its complement, so an inverter returns the value.
# D = not clear and (flag or drop).
foreach port {0 1} {
    set drop [dict get $drops $port]
    set snapshot [register u_events/reserved_snapshot_q\[$port\]]
    set here [centroid [list [cell_centre [[$drop getFirstOutput] getInst]] [cell_centre $snapshot]]]
    set flop [take_spare SDFHx1 $here "overflow flag $port"]
    set at [cell_centre $flop]
    set flag [place_gate [take_spare INVx1 $at "overflow flag $port value"] a1_overflow_flag$port \
        [list A [[$flop findITerm QN] getNet]]]
    set quiet [place_gate [take_spare NOR2x1 $at "no overflow on port $port"] a1_overflow_quiet$port \
        [list A $flag B $drop]]
    set next [place_gate [take_spare NOR2x1 $at "overflow flag $port next"] a1_overflow_next$port \
        [list A $quiet B $clear]]
    reconnect $flop D $next
    reconnect $snapshot D $flag
}

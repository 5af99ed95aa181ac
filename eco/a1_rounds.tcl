# Genkwa-ITP revision A1: check and repair rounds (A1_METHOD=rounds, the default)
#
# Sourced by eco/a1_eco.tcl once the changed nets are routed beside the held wiring (round 0) and their
# V1 pads are fitted to A0's M1. The held route keeps no corner spacing or end-of-line rule to held
# wiring, so its own count does not judge the result. A full-die rule check of the database, with all
# wiring read as routed wiring (eco/a1_check.tcl), does: a marker that the base's own check also shows
# is the base's, and every other marker names the nets that the next round releases. A round routes
# those nets beside the changed ones with every other net held, the released nets keeping their wires
# so that the router mends them where the marker is, and the check runs again (the rules of a round are
# at "What each marker releases" below). The stage ends when the
# check shows no marker that the base lacks, and stops with its markers listed when a round clears none.
# Clock nets stay held with their rule unless a marker names one. Each round's markers and the nets that
# they released are written to reports/a1_markers_N.txt, and the released neighbours to
# reports/a1_released.txt.

set max_rounds [expr {[info exists ::env(A1_MAX_ROUNDS)] ? $::env(A1_MAX_ROUNDS) : 8}]

# Room for the router (A1_ROOM_UM, um; 0 or unset leaves it out)
# On a crowded die the held route leaves markers between the nets that it routes itself, because the
# held wiring and the keep-outs leave it no room (the compact's rounds held near 21 markers, run r28).
# With a room set, a marker that names only nets that the round routed, or that the previous round
# left, also releases the held signal nets with a base wire on its layer within that distance of its
# box; clock nets and supplies stay held. A keep-out is lifted once every net that it was drawn for is
# released, and a net that a marker of the previous round names alone is routed again from no wire.
set room [expr {[info exists ::env(A1_ROOM_UM)] ? $::env(A1_ROOM_UM) : 0.0}]
if {![string is double -strict $room] || $room < 0} {
    error "a1: A1_ROOM_UM must be a distance in um, not '$room'"
}

# The base's own markers, from the check that started beside the first route (eco/a1_eco.tcl)
set base_markers [dict create]
foreach marker [finish_check $base_check] {
    dict set base_markers $marker 1
}

set changed_names [dict create]
foreach net $changed_nets {
    dict set changed_names [$net getName] 1
}
set released_by [dict create]
set previous {}
set keepouts {}
set keepout_nets [dict create]
set pairs [dict create]
for {set round 0} 1 {incr round} {
    set round_db $build_dir/a1_round$round.odb
    write_db $round_db
    set new {}
    foreach marker [full_check $round_db round$round] {
        if {![dict exists $base_markers $marker]} {
            lappend new $marker
        }
    }
    set cleared 0
    foreach marker $previous {
        if {$marker ni $new} {
            incr cleared
        }
    }
    puts "a1: round $round: [llength $new] markers that the base lacks[expr {$round ? ", $cleared of round [expr {$round - 1}]'s [llength $previous] cleared" : ""}]"

    # What each marker releases
    # A neighbour that an earlier round released counts as a changed net from then on.
    # A marker between a changed net and a held one releases the changed net, and the held side is drawn
    # as a keep-out on the marker's box, so that the router, which sees no corner or end-of-line rule
    # towards held wiring, mends the changed wire and leaves the held one. The keep-outs stay for every
    # later round, since the held wire stays where it is: without them the router put a changed wire
    # back where an earlier round had moved it from (run r28). A marker that names no changed net, that
    # the previous round left, or that names a held net which an earlier round's keep-out did not part
    # from the same changed net, releases those held nets too; they are the moved neighbours. Supplies
    # stay held.
    set free [dict create]
    set fresh [dict create]
    set lines {}
    set number 0
    foreach marker $new {
        incr number
        lappend lines "marker $number: [marker_text $marker]"
        set mine {}
        set others {}
        set fixed {}
        foreach source [lindex $marker 3] {
            set net [marker_net $source]
            if {$net eq "NULL"} continue
            if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
                lappend fixed [$net getName]
            } elseif {[dict exists $changed_names [$net getName]] || [dict exists $released_by [$net getName]]} {
                lappend mine $net
            } else {
                lappend others $net
            }
        }
        foreach net $mine {
            dict set free [$net getName] $net
        }
        # A held net that an earlier round's keep-out did not part from the same changed net is released
        set held_side $fixed
        set parted {}
        foreach net $others {
            set again 0
            foreach changed $mine {
                set pair [list [$changed getName] [$net getName]]
                if {![dict exists $pairs $pair]} {
                    dict set pairs $pair $round
                } elseif {[dict get $pairs $pair] < $round} {
                    set again 1
                }
            }
            if {$again} {
                lappend parted $net
            } else {
                lappend held_side [$net getName]
            }
        }
        if {[llength $mine] && [llength $held_side] && $marker ni $previous} {
            lappend keepouts $marker
            dict set keepout_nets $marker [lmap name $held_side {expr {$name in $fixed ? "" : $name}}]
            lappend lines "  keep-out on the box for [join $held_side {, }]"
        }
        if {[llength $mine] && $marker ni $previous} {
            set others $parted
        }
        # The router's room: held signal nets near a marker among routed nets only, or one left over
        if {$room > 0 && [llength $mine] && ([llength $others] + [llength $fixed] == 0 && [llength $held_side] == 0 \
                || $marker in $previous)} {
            foreach name [nets_near $marker $room] {
                set net [$block findNet $name]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [is_clock_net $net]} continue
                if {[dict exists $changed_names $name] || [dict exists $released_by $name] || $net in $others} continue
                lappend others $net
            }
            if {$marker in $previous && [llength [lindex $marker 3]] == 1 && [llength $mine] == 1} {
                dict set fresh [[lindex $mine 0] getName] [lindex $mine 0]
                lappend lines "  routes [[lindex $mine 0] getName] again from no wire"
            }
        }
        foreach net $others {
            set name [$net getName]
            dict set free $name $net
            if {![dict exists $released_by $name]} {
                dict set released_by $name [list $round $number [marker_text $marker] [is_clock_net $net]]
                lappend lines "  releases $name[expr {[is_clock_net $net] ? { (clock net, with its rule)} : {}}]"
            }
        }
    }
    set file [open $build_dir/reports/a1_markers_$round.txt w]
    puts $file "A1 round $round: [llength $new] markers of the full-die check that the base's check lacks"
    puts $file [join $lines \n]
    close $file
    foreach line $lines {
        puts "a1: round $round: $line"
    }
    if {![llength $new]} break
    if {$round > 0 && !$cleared} {
        error "a1: round $round cleared none of round [expr {$round - 1}]'s [llength $previous] markers, see $build_dir/reports/a1_markers_$round.txt"
    }
    if {$round >= $max_rounds} {
        error "a1: [llength $new] markers left after $max_rounds rounds, see $build_dir/reports/a1_markers_$round.txt"
    }
    if {![dict size $free]} {
        error "a1: the markers of round $round name no net that a round can route, see $build_dir/reports/a1_markers_$round.txt"
    }

    # Route the named nets with their wires beside the held wiring and the keep-outs, and fit their pads
    # to A0's M1
    set obstructions {}
    set lifted 0
    foreach marker [lsort -unique $keepouts] {
        if {$room > 0} {
            set held_left 0
            foreach name [dict get $keepout_nets $marker] {
                if {$name eq "" || ![dict exists $released_by $name]} {
                    set held_left 1
                }
            }
            if {!$held_left} {
                incr lifted
                continue
            }
        }
        lappend obstructions [marker_keepout $marker]
    }
    puts "a1: round [expr {$round + 1}]: [llength $obstructions] keep-outs[expr {$room > 0 ? ", $lifted lifted" : ""}]"
    dict for {name net} $fresh {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    held_route round[expr {$round + 1}] $free $free
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    set unfitted {}
    dict for {name net} $free {
        set outside [expr {[dict exists $changed_names $name] ? $a0_outside : [a0_pads_past_pins $net]}]
        lappend unfitted {*}[fit_pads $net $outside]
    }
    foreach line $unfitted {
        puts "a1: M1 changes: $line"
    }
    puts "a1: round [expr {$round + 1}]: [dict size $free] nets routed, [llength $unfitted] of their V1 pads change M1"
    set previous $new
}

# Nets whose wires differ from A0's
set differ {}
set moved {}
set clocks {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set wire [read_wire $net]
    set a0 [expr {[dict exists $a0_wires $name] ? [dict get $a0_wires $name] : {}}]
    if {[lsort $wire] eq [lsort $a0]} continue
    lappend differ $name
    if {[is_clock_net $net]} {
        lappend clocks $name
    }
    if {[dict exists $changed_names $name]} continue
    if {![dict exists $released_by $name]} {
        error "a1: $name differs from A0, but it is no changed net and no marker released it"
    }
    lappend moved $name
}
puts "a1: [llength $differ] nets differ from A0: [expr {[llength $differ] - [llength $moved]}] changed nets, [llength $moved] moved neighbours, [llength $clocks] clock nets"
foreach name $moved {
    lassign [dict get $released_by $name] round number text clock
    puts "a1: moved neighbour $name, released in round $round by marker $number: $text"
}
foreach name $clocks {
    puts "a1: clock net that differs: $name"
}

# The neighbours that markers released, for the own check of the revision (scripts/check_a1_locality.py)
set file [open $build_dir/reports/a1_released.txt w]
puts $file "# Nets that the A1 stage's markers released, with the round and the marker (eco/a1_rounds.tcl)"
dict for {name item} $released_by {
    lassign $item round number text clock
    puts $file "released $name round $round marker $number[expr {$clock ? { (clock net)} : {}}]: $text"
}
close $file

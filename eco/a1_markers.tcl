# Genkwa-ITP revision A1: full-die rule checks and their markers
#
# The check of a database runs in a session of its own (eco/a1_check.tcl), in the foreground or beside
# the stage's other work; its markers are read as {type layer {x1 y1 x2 y2} sources}. Used by
# eco/a1_eco.tcl, which starts the base's check beside the first route, and by eco/a1_rounds.tcl.

# Full-die rule check of a database in a session of its own, as a list of markers
proc full_check {db label} {
    return [finish_check [start_check $db $label]]
}

# The check started in the background, and its end awaited
# The session's log must end with the check's own last line, since a background process's exit status
# is not kept.
proc start_check {db label} {
    global build_dir
    set report $build_dir/reports/a1_check_$label.rpt
    set log $build_dir/logs/a1_check_$label.log
    file delete -force $report $log
    set pid [exec env A1_CHECK_DB=$db A1_CHECK_REPORT=$report NUM_CORES=[thread_count] \
        openroad -exit -no_init -threads [thread_count] eco/a1_check.tcl > $log 2>@1 &]
    return [list $pid $label $report $log [clock seconds]]
}

proc finish_check {check} {
    lassign $check pid label report log start
    while {[file exists /proc/$pid/stat]} {
        set channel [open /proc/$pid/stat]
        set state [lindex [split [read $channel]] 2]
        close $channel
        if {$state eq "Z"} break
        after 2000
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp -line {^a1_check: \d+ markers in \d+ strips, report } $text]} {
        error "a1: the check $label did not end, see $log"
    }
    set markers [read_markers $report]
    puts "a1: check $label: [llength $markers] markers in [expr {[clock seconds] - $start}] s, $report"
    return $markers
}

# Markers of a check report, each {type layer {x1 y1 x2 y2} sources}, sources sorted
proc read_markers {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set pattern {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
    set markers {}
    foreach {- type sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
        lappend markers [list [string trim $type] $layer [list $x1 $y1 $x2 $y2] [lsort [string trim $sources]]]
    }
    set listed [regexp -all -line {^\s*violation type:} $text]
    if {$listed != [llength $markers]} {
        error "a1: $path lists $listed markers, of which [llength $markers] could be read"
    }
    return $markers
}

proc marker_text {marker} {
    lassign $marker type layer box sources
    lassign $box x1 y1 x2 y2
    return "$type on $layer at ($x1, $y1) - ($x2, $y2), [expr {[llength $sources] ? [join $sources { }] : {no source}}]"
}

# A net that a marker names
# The report spells names without the database's escapes (bank0_result_data[37] for
# bank0_result_data\[37\]), so they are looked up with every backslash left out. The table is made at
# the first lookup, once the change has made its nets.
proc plain_names {} {
    global block plain_names
    if {[info exists plain_names]} {
        return $plain_names
    }
    set plain_names [dict create]
    foreach net [$block getNets] {
        set plain [string map {\\ {}} [$net getName]]
        if {[dict exists $plain_names $plain]} {
            error "a1: nets [[dict get $plain_names $plain] getName] and [$net getName] differ only in escapes"
        }
        dict set plain_names $plain $net
    }
    return $plain_names
}

proc marker_net {source} {
    if {![string match net:* $source]} {
        return NULL
    }
    set name [string map {\\ {}} [string range $source 4 end]]
    if {![dict exists [plain_names] $name]} {
        error "a1: the check names $source, which is no net of the block"
    }
    return [dict get [plain_names] $name]
}

# A keep-out on a marker's box, at least a wire's width in each direction, for one round
# A marker on a cut layer (a cut spacing between two vias) gets its keep-out on that cut layer, on
# the marker's box, since the kit's cut layers give their sizes by cut class and no width.
proc marker_keepout {marker} {
    global block
    lassign $marker type layer_name box
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} {
        error "a1: marker on $layer_name, which is neither a routing nor a cut layer"
    }
    if {[$layer getType] eq "CUT"} {
        set dbu [$block getDbUnitsPerMicron]
        lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
        if {$x2 <= $x1 || $y2 <= $y1} {
            error "a1: marker on $layer_name at ($box) has no area for a keep-out"
        }
        return [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
    }
    set dbu [$block getDbUnitsPerMicron]
    set half [expr {[$layer getWidth] / 2}]
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set cx [expr {($x1 + $x2) / 2}]
    set cy [expr {($y1 + $y2) / 2}]
    set x1 [expr {min($x1, $cx - $half)}]
    set x2 [expr {max($x2, $cx + $half)}]
    set y1 [expr {min($y1, $cy - $half)}]
    set y2 [expr {max($y2, $cy + $half)}]
    return [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
}

proc is_clock_net {net} {
    return [expr {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"}]
}

# Nets whose base wires lie near a marker, for the room that a round gives the router (A1_ROOM_UM)
# The base's wires (a0_wires) are binned once, by layer and by square micron, the first time a round
# asks; a held net keeps its base wire, so the bins hold for every later round. nets_near returns the
# names of the nets with a shape on the marker's layer within the distance (um) of its box.
set room_bins {}
proc room_bins {} {
    global room_bins a0_wires block
    if {[dict size $room_bins]} {
        return $room_bins
    }
    set dbu [$block getDbUnitsPerMicron]
    dict for {name shapes} $a0_wires {
        foreach shape $shapes {
            foreach box [shape_boxes $shape] {
                lassign $box layer x1 y1 x2 y2
                for {set bx [expr {$x1 / $dbu}]} {$bx <= $x2 / $dbu} {incr bx} {
                    for {set by [expr {$y1 / $dbu}]} {$by <= $y2 / $dbu} {incr by} {
                        dict lappend room_bins "$layer $bx $by" [list $name $x1 $y1 $x2 $y2]
                    }
                }
            }
        }
    }
    puts "a1: [dict size $room_bins] bins of the base's wires for the router's room"
    return $room_bins
}

proc nets_near {marker distance} {
    global block
    lassign $marker type layer box
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set reach [expr {round($distance * $dbu)}]
    set x1 [expr {$x1 - $reach}]
    set y1 [expr {$y1 - $reach}]
    set x2 [expr {$x2 + $reach}]
    set y2 [expr {$y2 + $reach}]
    set bins [room_bins]
    set names [dict create]
    for {set bx [expr {$x1 / $dbu}]} {$bx <= $x2 / $dbu} {incr bx} {
        for {set by [expr {$y1 / $dbu}]} {$by <= $y2 / $dbu} {incr by} {
            if {![dict exists $bins "$layer $bx $by"]} continue
            foreach item [dict get $bins "$layer $bx $by"] {
                lassign $item name sx1 sy1 sx2 sy2
                if {$sx1 <= $x2 && $sx2 >= $x1 && $sy1 <= $y2 && $sy2 >= $y1} {
                    dict set names $name 1
                }
            }
        }
    }
    return [dict keys $names]
}

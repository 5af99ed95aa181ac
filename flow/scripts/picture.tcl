# Genkwa-ITP layout shapes for the pictures

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "9_place"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

proc box_um {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Write one line a shape: class and box in um
set out [open $build_dir/${stage}_shapes.txt w]
puts $out "die [box_um [$block getDieArea]]"
puts $out "core [box_um [$block getCoreArea]]"
foreach blockage [$block getBlockages] {
    puts $out "blockage [box_um [$blockage getBBox]]"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set class macro
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(FILLER|DECAP|TAP)} [$master getName]]} {
        continue
    } elseif {[string match spare_* [$inst getName]]} {
        set class spare
    } elseif {[regexp {^([^/]+)/} [$inst getName] -> module]} {
        set class [regsub {\d+$} $module {}]
    } else {
        set class top
    }
    puts $out "$class [box_um [$inst getBBox]]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        puts $out "pin [box_um [$bpin getBBox]]"
    }
}

# A revision's change over the placement: with PICTURE_CHANGES naming a list of "created NET",
# "extended NET" and "spare INST" lines, the wires of those nets and the spares used
if {[info exists ::env(PICTURE_CHANGES)]} {
    source eco/a1_wires.tcl
    set dbu [$block getDbUnitsPerMicron]
    set changes [open $::env(PICTURE_CHANGES)]
    set drawn 0
    while {[gets $changes line] >= 0} {
        if {![regexp {^(\S+) (\S+)$} $line -> kind name]} {
            error "picture: cannot read '$line'"
        }
        if {$kind eq "spare"} {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "picture: no spare $name"
            }
            puts $out "a1_spare [box_um [$inst getBBox]]"
            incr drawn
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL" || $kind ni {created extended}} {
            error "picture: cannot draw '$line'"
        }
        foreach shape [read_wire $net] {
            if {[lindex $shape 0] ne "segment"} continue
            lassign $shape - - - x1 y1 - x2 y2
            # Drawn 0.4 um wide, so that a wire shows at the picture's scale
            puts $out [format "a1_%s %.3f %.3f %.3f %.3f" $kind [expr {min($x1, $x2) / double($dbu) - 0.2}] \
                [expr {min($y1, $y2) / double($dbu) - 0.2}] [expr {max($x1, $x2) / double($dbu) + 0.2}] \
                [expr {max($y1, $y2) / double($dbu) + 0.2}]]
        }
        incr drawn
    }
    close $changes
    puts "picture: $drawn changed nets and spares drawn"
}
close $out
puts "picture: wrote $build_dir/${stage}_shapes.txt"

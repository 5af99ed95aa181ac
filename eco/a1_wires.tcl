# Genkwa-ITP wire edits on a routed block

# Read a net's wire as a list of shapes
# Segments are {segment layer type x1 y1 extension1 x2 y2 extension2 width}, with an empty extension
# where the code gives none, vias {via name layer type x y}, and the router's patches
# {patch layer type x y left bottom right top}.
proc read_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set layer ""
    set type ROUTED
    set rule NULL
    set previous {}
    set point {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION} {
            set layer [$decoder getLayer]
            set type [$decoder getWireType]
            set rule NULL
            set previous {}
            if {$op == $::odb::dbWireDecoder_JUNCTION} {
                set point [$wire getCoord [$decoder getJunctionValue]]
            }
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            if {$op == $::odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint_ext] x y extension
            } else {
                lassign [$decoder getPoint] x y
                set extension {}
            }
            if {[llength $previous]} {
                lassign $previous previous_x previous_y previous_extension
                if {$previous_x != $x && $previous_y != $y} {
                    error "a1: [$net getName] has a diagonal segment at ($x, $y)"
                }
                if {$previous_x != $x || $previous_y != $y} {
                    set width [expr {$rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]}]
                    lappend shapes [list segment [$layer getName] $type $previous_x $previous_y $previous_extension \
                        $x $y $extension $width]
                }
            }
            set previous [list $x $y $extension]
            set point [list $x $y]
        } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
            if {![llength $point]} {
                error "a1: [$net getName] has a via before any point"
            }
            set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            if {$op == $::odb::dbWireDecoder_VIA} {
                error "a1: [$net getName] holds the block via [$via getName], which this script does not write"
            }
            lappend shapes [list via [$via getName] [[$via getBottomLayer] getName] $type {*}$point]
            set layer [$decoder getLayer]
            set rule NULL
            set previous [list {*}$point {}]
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            set index [$decoder getJunctionId]
            lassign [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}] left bottom right top
            lappend shapes [list patch [$layer getName] $type {*}$point $left $bottom $right $top]
        } elseif {$op == $::odb::dbWireDecoder_RULE} {
            set rule [$decoder getRule]
        } elseif {$op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
            error "a1: [$net getName] holds a short or virtual wire"
        }
    }
    return $shapes
}

# Write a net's wire from a list of shapes, one path a shape
proc write_wire {net shapes} {
    set tech [ord::get_db_tech]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set wire [odb::dbWire_create $net]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach shape $shapes {
        set kind [lindex $shape 0]
        if {$kind eq "segment"} {
            lassign $shape - layer type x1 y1 extension1 x2 y2 extension2
            $encoder newPath [$tech findLayer $layer] $type
            if {$extension1 eq ""} { $encoder addPoint $x1 $y1 } else { $encoder addPoint $x1 $y1 $extension1 }
            if {$extension2 eq ""} { $encoder addPoint $x2 $y2 } else { $encoder addPoint $x2 $y2 $extension2 }
        } elseif {$kind eq "via"} {
            lassign $shape - name layer type x y
            $encoder newPath [$tech findLayer $layer] $type
            $encoder addPoint $x $y
            $encoder addTechVia [$tech findVia $name]
        } else {
            lassign $shape - layer type x y left bottom right top
            $encoder newPath [$tech findLayer $layer] $type
            $encoder addPoint $x $y
            $encoder addRect $left $bottom $right $top
        }
    }
    $encoder end
    set written [read_wire $net]
    if {[lsort $written] ne [lsort $shapes]} {
        error "a1: the wire of [$net getName] reads back as [llength $written] shapes, [llength $shapes] were written"
    }
}

# Boxes of a shape by layer, as {layer x1 y1 x2 y2}
proc shape_boxes {shape} {
    set kind [lindex $shape 0]
    if {$kind eq "segment"} {
        lassign $shape - layer - x1 y1 extension1 x2 y2 extension2 width
        set half [expr {$width / 2}]
        if {$extension1 eq ""} { set extension1 $half }
        if {$extension2 eq ""} { set extension2 $half }
        if {$x1 > $x2 || $y1 > $y2} {
            lassign [list $x2 $y2 $extension2 $x1 $y1 $extension1] x1 y1 extension1 x2 y2 extension2
        }
        if {$y1 == $y2} {
            return [list [list $layer [expr {$x1 - $extension1}] [expr {$y1 - $half}] [expr {$x2 + $extension2}] [expr {$y1 + $half}]]]
        }
        return [list [list $layer [expr {$x1 - $half}] [expr {$y1 - $extension1}] [expr {$x1 + $half}] [expr {$y2 + $extension2}]]]
    } elseif {$kind eq "via"} {
        lassign $shape - name - - x y
        set boxes {}
        foreach box [[[ord::get_db_tech] findVia $name] getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        return $boxes
    }
    lassign $shape - layer - x y left bottom right top
    return [list [list $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]]
}

proc boxes_touch {a b} {
    lassign $a layer x1 y1 x2 y2
    lassign $b other_layer other_x1 other_y1 other_x2 other_y2
    return [expr {$layer eq $other_layer && $x1 <= $other_x2 && $other_x1 <= $x2 && $y1 <= $other_y2 && $other_y1 <= $y2}]
}

proc any_touch {boxes others} {
    foreach box $boxes {
        foreach other $others {
            if {[boxes_touch $box $other]} {
                return 1
            }
        }
    }
    return 0
}

# Pin boxes of an instance pin, on every layer
proc pin_boxes {iterm} {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $boxes
}

# Hold the wires of every routed net as special wiring
# The router then routes only the nets without a wire and the nets named in free (a dict by net name),
# which keep their wires, and cannot rip up and move the others, whose vias would otherwise take new
# places on their pins. Each held wire is kept detached and is put back by release_nets, non-default
# rules and patches included. The held nets' route guides go meanwhile, since the router reads the
# guides of special nets too and stops on their ports (DRT-0218).
proc hold_nets {{free {}}} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $free [$net getName]]} continue
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [read_wire $net] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - name - - x y
                odb::dbSBox_create $swire [[ord::get_db_tech] findVia $name] $x $y NONE
            } else {
                foreach box [shape_boxes $shape] {
                    lassign $box layer x1 y1 x2 y2
                    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 NONE
                }
            }
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        }
        $net clearGuides
        set wire [$net getWire]
        $wire detach
        $net setSpecial
        lappend held [list $net $wire $swire $guides]
    }
    return $held
}

proc release_nets {held} {
    foreach item $held {
        lassign $item net wire swire guides
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
        foreach guide $guides {
            lassign $guide layer via_layer x1 y1 x2 y2 congested on_term jumper
            set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
            $restored setIsConnectedToTerm $on_term
            $restored setIsJumper $jumper
        }
    }
}

# M1 pads of a net's V1 vias, each with the pins that it touches
proc net_pads {net pins} {
    set pads {}
    foreach shape [read_wire $net] {
        if {[lindex $shape 0] ne "via"} continue
        foreach box [shape_boxes $shape] {
            if {[lindex $box 0] ne "M1"} continue
            set touched {}
            foreach iterm $pins {
                if {[any_touch [list $box] [pin_boxes $iterm]]} {
                    lappend touched $iterm
                }
            }
            lappend pads [list $shape $box $touched]
        }
    }
    return $pads
}

# M1 boxes of a pin
proc pin_m1 {iterm} {
    return [lsearch -all -inline -index 0 [pin_boxes $iterm] M1]
}

# Area of a box outside the union of others
proc area_outside {box boxes} {
    lassign $box - x1 y1 x2 y2
    set xs [list $x1 $x2]
    set ys [list $y1 $y2]
    foreach other $boxes {
        lassign $other - a b c d
        foreach x [list $a $c] { if {$x > $x1 && $x < $x2} { lappend xs $x } }
        foreach y [list $b $d] { if {$y > $y1 && $y < $y2} { lappend ys $y } }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set cx [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set cy [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
            set inside 0
            foreach other $boxes {
                lassign $other - a b c d
                if {$cx > $a && $cx < $c && $cy > $b && $cy < $d} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                incr area [expr {([lindex $xs $i] - [lindex $xs $i-1]) * ([lindex $ys $j] - [lindex $ys $j-1])}]
            }
        }
    }
    return $area
}

# Put a net's V1 pads back inside its pins and restore A0's pads
# A pad that reaches past its pin and past A0's M1 is moved along its M2 track to the nearest place
# where it lies inside the pin, with the M2 wire drawn on to it. An A0 pad past a pin that the new
# wire no longer covers is drawn again as a short M1 wire on the pin, so that M1 stays as in A0. A patch
# would do on a routed net, but on a net left with one pin the extraction stops on a wire of patches
# only (an assertion in its RC network).
proc fit_pads {net a0_outside} {
    set pins [$net getITerms]
    set shapes [read_wire $net]
    set changed 0
    set left {}
    set covered {}
    foreach item [net_pads $net $pins] {
        lassign $item shape pad touched
        if {[llength $touched] != 1} {
            lappend left "[$net getName]: pad at [lrange $pad 1 2] touches [llength $touched] pins"
            continue
        }
        set iterm [lindex $touched 0]
        set key [$iterm getId]
        set allowed [concat [pin_m1 $iterm] [expr {[dict exists $a0_outside $key] ? [dict get $a0_outside $key] : {}}]]
        if {![area_outside $pad $allowed]} {
            lappend covered $pad
            continue
        }

        # Try places along the M2 track, nearest first
        lassign $shape - name layer type x y
        lassign $pad - x1 y1 x2 y2
        set half [expr {($x2 - $x1) / 2}]
        set best {}
        foreach box [pin_m1 $iterm] {
            lassign $box - a b c d
            for {set candidate [expr {$a + $half}]} {$candidate <= $c - $half} {incr candidate} {
                set moved [list M1 [expr {$candidate - $half}] $y1 [expr {$candidate + $half}] $y2]
                if {[area_outside $moved [pin_m1 $iterm]]} continue
                if {$best eq "" || abs($candidate - $x) < abs($best - $x)} {
                    set best $candidate
                }
            }
        }
        if {$best eq ""} {
            lappend left "[$net getName]: pad at ($x, $y) on [[$iterm getInst] getName]/[[$iterm getMTerm] getName] fits nowhere on its track"
            continue
        }
        set index [lsearch -exact $shapes $shape]
        lset shapes $index [list via $name $layer $type $best $y]
        lappend covered [list M1 [expr {$best - $half}] $y1 [expr {$best + $half}] $y2]
        lappend shapes [list segment M2 $type $x $y {} $best $y {} [[[ord::get_db_tech] findLayer M2] getWidth]]
        set changed 1
        puts "a1: [$net getName]: V1 on [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from x $x to $best"
    }

    # Draw A0's pads that nothing covers now
    foreach iterm $pins {
        set key [$iterm getId]
        if {![dict exists $a0_outside $key]} continue
        foreach pad [dict get $a0_outside $key] {
            if {![area_outside $pad [concat [pin_m1 $iterm] $covered]]} continue
            lappend shapes [pad_segment $pad]
            set changed 1
            puts "a1: [$net getName]: A0 pad drawn again on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$changed} {
        write_wire $net $shapes
    }
    return $left
}

# M1 wire that covers exactly a pad, with the default extension of half its width at each end
proc pad_segment {pad} {
    lassign $pad - x1 y1 x2 y2
    set width [[[ord::get_db_tech] findLayer M1] getWidth]
    set half [expr {$width / 2}]
    if {$x2 - $x1 == $width && $y2 - $y1 >= $width} {
        set x [expr {($x1 + $x2) / 2}]
        return [list segment M1 ROUTED $x [expr {$y1 + $half}] {} $x [expr {$y2 - $half}] {} $width]
    }
    if {$y2 - $y1 == $width && $x2 - $x1 >= $width} {
        set y [expr {($y1 + $y2) / 2}]
        return [list segment M1 ROUTED [expr {$x1 + $half}] $y {} [expr {$x2 - $half}] $y {} $width]
    }
    error "a1: pad $pad is no M1 wire of width $width"
}

# A0 pads past their pins, by pin id, for the given nets and released pins
proc pads_outside_pins {nets released_iterms} {
    set outside {}
    foreach net $nets {
        set pins [$net getITerms]
        if {[dict exists $released_iterms [$net getName]]} {
            lappend pins {*}[dict get $released_iterms [$net getName]]
        }
        foreach item [net_pads $net $pins] {
            lassign $item shape pad touched
            foreach iterm $touched {
                if {[area_outside $pad [pin_m1 $iterm]]} {
                    dict lappend outside [$iterm getId] $pad
                }
            }
        }
    }
    return $outside
}

# Route guides of nets that keep their wires, written as the guide file that read_guides takes
# Each net gets its guides from the database and a guide on every gcell box that a segment, via or
# patch of its wire covers, on the shape's layer.
proc write_wire_guides {nets path} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set file [open $path w]
    dict for {name net} $nets {
        set boxes [dict create]
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            dict set boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
        }
        foreach shape [read_wire $net] {
            foreach box [shape_boxes $shape] {
                lassign $box layer x1 y1 x2 y2
                if {[[[ord::get_db_tech] findLayer $layer] getType] ne "ROUTING"} continue
                dict set boxes [list $layer [grid_floor $xs $x1] [grid_floor $ys $y1] [grid_ceil $xs $x2] [grid_ceil $ys $y2]] 1
            }
        }
        # A net left with one pin has neither guides nor wire, and nothing to route
        if {![dict size $boxes]} continue
        puts $file [$net getName]
        puts $file "("
        foreach box [dict keys $boxes] {
            lassign $box layer x1 y1 x2 y2
            puts $file "$x1 $y1 $x2 $y2 $layer"
        }
        puts $file ")"
    }
    close $file
}

# The grid line at or below a value, and the one above it
proc grid_floor {lines value} {
    set found [lindex $lines 0]
    foreach line $lines {
        if {$line > $value} break
        set found $line
    }
    return $found
}

proc grid_ceil {lines value} {
    foreach line $lines {
        if {$line > $value} {
            return $line
        }
    }
    return [expr {[lindex $lines end] + ([lindex $lines end] - [lindex $lines end-1])}]
}

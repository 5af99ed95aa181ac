# Genkwa-ITP buffer trees for high-fanout nets

# Load pins of a net with their placed positions in um
proc net_loads {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    return $loads
}

# Cut a list of loads in half across its longer side until no part has more than max_loads
proc split_loads {loads max_loads} {
    if {[llength $loads] <= $max_loads} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $max_loads] \
        [split_loads [lrange $sorted $half end] $max_loads]]
}

# A net needs a tree when it has more loads than one buffer may drive and is neither a clock, a
# constant nor a net that a script has fixed.
proc needs_tree {net max_loads} {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
        return 0
    }
    set loads 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal] && [string match TIE* $master]} {
            return 0
        }
        if {[$iterm isInputSignal]} {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
                return 0
            }
            incr loads
        }
    }
    return [expr {$loads > $max_loads}]
}

# Build a tree from the placement: the loads are cut into regions of at most max_loads pins, each
# region gets a buffer at its centre, and the buffers are cut again level by level until the
# driver sees no more than max_loads of them. Leaf buffers drive short local wires; the upper levels
# drive the long ones and are larger.
proc build_fanout_tree {net max_loads leaf_cell upper_cell} {
    set level 0
    set buffers 0
    while {[llength [set loads [net_loads $net]]] > $max_loads} {
        set cell [expr {$level == 0 ? $leaf_cell : $upper_cell}]
        set index 0
        foreach region [split_loads $loads $max_loads] {
            set pins {}
            set sum_x 0.0
            set sum_y 0.0
            foreach load $region {
                lassign $load iterm x y
                lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set count [llength $region]
            insert_buffer -buffer_cell $cell -load_pins $pins \
                -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
                -buffer_name "fanout_${::fanout_tree_index}_${level}_$index" \
                -net_name "fanout_net_${::fanout_tree_index}_${level}_$index"
            incr index
            incr buffers
        }
        incr level
    }
    incr ::fanout_tree_index
    return [list $level $buffers]
}

# Nets above the limit
proc high_fanout_nets {max_loads} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[needs_tree $net $max_loads]} {
            lappend nets $net
        }
    }
    return $nets
}

# Global placement would buffer these nets by slew alone, as chains; they are held until their trees are built.
proc hold_fanout_nets {max_loads} {
    set nets [high_fanout_nets $max_loads]
    foreach net $nets {
        $net setDoNotTouch 1
        puts "fanout: [$net getName] held for its tree"
    }
    puts "fanout: [llength $nets] nets above $max_loads loads held for their trees"
    return $nets
}

proc release_fanout_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            incr count
        }
    }
    puts "fanout: $count held nets released"
}

# Every net above the limit gets its tree; the report gives each net, its loads, levels and buffers.
set ::fanout_tree_index 0
proc build_fanout_trees {max_loads leaf_cell upper_cell} {
    set nets [high_fanout_nets $max_loads]
    set total 0
    foreach net $nets {
        set loads [llength [net_loads $net]]
        set name [$net getName]
        lassign [build_fanout_tree $net $max_loads $leaf_cell $upper_cell] levels buffers
        puts [format "fanout: %-60s %5d loads, %d levels, %4d buffers" $name $loads $levels $buffers]
        incr total $buffers
    }
    puts "fanout: [llength $nets] nets above $max_loads loads, $total tree buffers"
}

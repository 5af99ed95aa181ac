# Genkwa-ITP core clock tree, one corner

source [file join [file dirname [info script]] check_common.tcl]

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Early, late and mid rise arrival of a pin; sign-off takes the midpoint as the pin's latency
proc midpoint {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
        error "[get_full_name $pin] has no clock arrival"
    }
    return [list $early $late [expr {($early + $late) / 2.0}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock gate above a net, through tree buffers and inverters; empty below the port
proc gate_above {net} {
    set key [$net getName]
    if {![dict exists $::gate_of $key]} {
        set driver [driver_of $net]
        set gate ""
        if {$driver ne ""} {
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[is_clock_gate $master]} {
                set gate [$inst getName]
            } elseif {[is_buffer $master]} {
                set gate [gate_above [[signal_iterm $inst INPUT] getNet]]
            } else {
                error "clock net $key is driven by [$inst getName] ([$master getName]), not a tree cell"
            }
        }
        dict set ::gate_of $key $gate
    }
    return [dict get $::gate_of $key]
}
set gate_of {}

proc pin_of {inst name} {
    return [get_pins "[$inst getName]/$name"]
}

proc format_ps {value} {
    return [format %.1f $value]
}

set corner $::env(CORNER)
set clock_name core_clk
set out_dir $::env(CLOCK_TREE_OUT)
if {[catch {
    set max_skew $::env(CLOCK_TREE_MAX_SKEW)
    set max_latency $::env(CLOCK_TREE_MAX_LATENCY)
    if {![string is double -strict $max_skew] || ![string is double -strict $max_latency]} {
        error "the bars must be numbers (skew '$max_skew', latency '$max_latency')"
    }
    set read_lefs 0
    source flow/scripts/libraries.tcl
    set block [open_database]

    # Read the functional constraints with the tree built
    set ::clock_tree_built 1
    set sdc [expr {[info exists ::env(MODE_SDC_DIR)] && $::env(MODE_SDC_DIR) ne "" ? $::env(MODE_SDC_DIR) : "flow/constraints"}]/genkwa_itp_func.sdc
    if {![file isfile $sdc]} {
        error "$sdc does not exist"
    }
    read_sdc $sdc
    set_propagated_clock [get_clocks $clock_name]
    set_operating_conditions -analysis_type on_chip_variation

    # Read the corner's SPEF, or estimate the wires from the placement
    set parasitics [read_parasitics]
    puts "clock_tree: $corner, $sdc, parasitics $parasitics"

    # Collect the register and SRAM clock pins of the core clock
    set pins {}
    set other_clocks 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set kind sram
            set pin_name clk
        } elseif {[is_register $master]} {
            set kind register
            set pin_name CLK
        } else {
            continue
        }
        set pin [pin_of $inst $pin_name]
        if {$pin eq ""} {
            error "[$inst getName] ([$master getName]) has no clock pin"
        }
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {$clock_name ni $clocks} {
            if {$kind eq "sram"} {
                error "SRAM [$inst getName] is not clocked by $clock_name (clocks: $clocks)"
            }
            incr other_clocks
            continue
        }
        if {[llength $clocks] > 1} {
            error "[get_full_name $pin] is clocked by $clocks, so its arrival is not the core clock's alone"
        }
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL" || [driver_of $net] eq ""} {
            error "[get_full_name $pin] has no driven clock net"
        }
        set leaf [[driver_of $net] getInst]
        set gate [gate_above $net]
        if {$kind eq "sram"} {
            set group [$inst getName]
            set group_kind sram
        } elseif {$gate ne ""} {
            set group $gate
            set group_kind gate
        } else {
            set group [$leaf getName]
            set group_kind leaf
        }
        lassign [midpoint $pin] early late latency
        lappend pins [list [get_full_name $pin] $kind $group $group_kind [$leaf getName] $early $late $latency]
    }
    set registers [llength [lsearch -all -index 1 $pins register]]
    set srams [llength [lsearch -all -index 1 $pins sram]]
    if {!$registers || !$srams} {
        error "found $registers register and $srams SRAM clock pins on $clock_name"
    }
    puts "clock_tree: $corner pins $registers registers, $srams SRAMs on $clock_name ($other_clocks registers on other clocks left out)"

    # Read the groups given useful skew on purpose
    set offsets {}
    set groups [lsort -unique [lmap entry $pins {lindex $entry 2}]]
    if {[info exists ::env(CLOCK_TREE_OFFSET_GROUPS)] && $::env(CLOCK_TREE_OFFSET_GROUPS) ne ""} {
        set file [open $::env(CLOCK_TREE_OFFSET_GROUPS)]
        foreach line [split [read $file] \n] {
            set line [string trim [regsub {#.*$} $line ""]]
            if {$line eq ""} continue
            set name [lindex [split $line] 0]
            set reason [string trim [string range $line [string length $name] end]]
            set plain [string map {\\ {}} $name]
            set matches [lmap group $groups {expr {[string map {\\ {}} $group] eq $plain ? $group : [continue]}}]
            if {![llength $matches]} {
                set matches [lmap group $groups {
                    expr {[string first $plain/ [string map {\\ {}} $group]] == 0 ? $group : [continue]}
                }]
            }
            if {[llength $matches] != 1} {
                error "offset group $name matches [llength $matches] groups of the tree"
            }
            if {$reason eq ""} {
                error "offset group $name gives no reason"
            }
            dict set offsets [lindex $matches 0] $reason
        }
        close $file
    }

    # Sum up the whole tree and the counted pins
    set all [lmap entry $pins {lindex $entry 7}]
    if {[dict size $offsets]} {
        set counted [lmap entry $pins {expr {[dict exists $offsets [lindex $entry 2]] ? [continue] : $entry}}]
    } else {
        set counted $pins
    }
    set sorted [lsort -real -index 7 $counted]
    set earliest [lindex $sorted 0]
    set latest [lindex $sorted end]
    set skew [expr {[lindex $latest 7] - [lindex $earliest 7]}]
    set register_latencies [lmap entry $pins {expr {[lindex $entry 1] eq "register" ? [lindex $entry 7] : [continue]}}]
    set sram_latencies [lmap entry $pins {expr {[lindex $entry 1] eq "sram" ? [lindex $entry 7] : [continue]}}]
    set register_skew [expr {[tcl::mathfunc::max {*}$register_latencies] - [tcl::mathfunc::min {*}$register_latencies]}]
    set mean_latency [mean $all]
    puts [format "clock_tree: %s latency mean %.1f ps, min %.1f ps, max %.1f ps over all %d pins; registers mean %.1f ps" \
        $corner $mean_latency [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [llength $all] [mean $register_latencies]]
    puts [format "clock_tree: %s skew %.1f ps over %d pins (registers and SRAMs), registers alone %.1f ps over %d pins" \
        $corner $skew [llength $counted] $register_skew [llength $register_latencies]]
    puts [format "clock_tree: %s SRAMs %.1f to %.1f ps" $corner \
        [tcl::mathfunc::min {*}$sram_latencies] [tcl::mathfunc::max {*}$sram_latencies]]
    foreach label {earliest latest} entry [list $earliest $latest] {
        lassign $entry name kind group group_kind leaf - - latency
        puts [format "clock_tree: %s %s %s %.1f ps, %s, leaf %s, group %s (%s)" \
            $corner $label $name $latency $kind $leaf $group $group_kind]
    }

    # Tabulate the groups
    set table {}
    foreach entry $pins {
        dict lappend table [lindex $entry 2] $entry
    }
    set counted_mean [mean [lmap entry $counted {lindex $entry 7}]]
    set rows {}
    foreach group [dict keys $table] {
        set members [dict get $table $group]
        set latencies [lmap entry $members {lindex $entry 7}]
        set group_kind [lindex $members 0 3]
        set inst [$block findInst $group]
        set input [expr {$group_kind eq "leaf" ? "A" : ($group_kind eq "gate" ? "CLK" : "clk")}]
        set input_ps [lindex [midpoint [pin_of $inst $input]] 2]
        set parent_driver [driver_of [[$inst findITerm $input] getNet]]
        set parent -
        set wire_ps 0.0
        set distance 0.0
        lassign [box_centre $block [$inst getBBox]] x y
        if {$parent_driver ne ""} {
            set parent_inst [$parent_driver getInst]
            set parent [$parent_inst getName]
            set wire_ps [expr {$input_ps - [lindex [midpoint [pin_of $parent_inst [[$parent_driver getMTerm] getName]]] 2]}]
            lassign [box_centre $block [$parent_inst getBBox]] parent_x parent_y
            set distance [expr {abs($x - $parent_x) + abs($y - $parent_y)}]
        }
        set low [tcl::mathfunc::min {*}$latencies]
        set high [tcl::mathfunc::max {*}$latencies]
        set average [mean $latencies]
        lappend rows [list $group $group_kind [llength $members] [format_ps $low] [format_ps $average] [format_ps $high] \
            [format_ps [expr {$high - $low}]] [format_ps [expr {$average - $counted_mean}]] [format_ps $input_ps] \
            $parent [format_ps $wire_ps] [format_ps $distance] [format_ps $x] [format_ps $y] \
            [expr {[dict exists $offsets $group] ? "no" : "yes"}]]
    }
    set rows [lsort -real -decreasing -index 5 $rows]
    set path [file join $out_dir $corner.groups.tsv]
    set file [open $path w]
    puts $file [join {group kind pins min_ps mean_ps max_ps spread_ps from_mean_ps input_ps parent wire_in_ps distance_um x_um y_um counted} \t]
    foreach row $rows {
        puts $file [join $row \t]
    }
    close $file
    set path [file join $out_dir $corner.pins.tsv]
    set file [open $path w]
    puts $file [join {pin kind group group_kind leaf early_ps late_ps latency_ps} \t]
    foreach entry [lsort -real -index 7 $pins] {
        puts $file [join [lmap value $entry {expr {[string is double -strict $value] ? [format %.2f $value] : $value}}] \t]
    }
    close $file
    set kinds {leaf 0 gate 0 sram 0}
    foreach row $rows {
        dict incr kinds [lindex $row 1]
    }
    puts "clock_tree: $corner groups [dict get $kinds leaf] free tree leaves, [dict get $kinds gate] clock gates,\
        [dict get $kinds sram] SRAMs, in [file join $out_dir $corner.groups.tsv]"
    set earliest_groups [lrange [lsort -real -increasing -index 3 $rows] 0 2]
    foreach label {latest earliest} chosen [list [lrange $rows 0 2] $earliest_groups] {
        foreach row $chosen {
            lassign $row group group_kind count low average high
            puts "clock_tree: $corner $label group $group ($group_kind, $count pins) $low to $high ps, mean $average ps"
        }
    }

    # Show the groups left out with their offset
    dict for {group reason} $offsets {
        set row [lindex $rows [lsearch -exact -index 0 $rows $group]]
        puts [format "clock_tree: %s offset group %s, %d pins, %s to %s ps, mean %+.1f ps from the counted pins: %s" \
            $corner $group [lindex $row 2] [lindex $row 3] [lindex $row 5] [lindex $row 7] $reason]
    }

    # Judge against the bars
    set faults {}
    if {$skew >= $max_skew} {
        lappend faults [format "skew %.1f ps not below %.1f ps" $skew $max_skew]
    }
    if {$mean_latency > $max_latency} {
        lappend faults [format "mean latency %.1f ps above %.1f ps" $mean_latency $max_latency]
    }
    set figures [format "skew %.1f ps, mean latency %.1f ps" $skew $mean_latency]
    if {[llength $faults]} {
        puts "clock_tree: $corner verdict FAIL: $figures ([join $faults {, }])"
    } else {
        puts "clock_tree: $corner verdict PASS: $figures"
    }
} message]} {
    puts "clock_tree: $corner error: $message"
    exit 1
}

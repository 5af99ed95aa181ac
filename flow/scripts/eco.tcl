# Genkwa-ITP ECO on the routed block

source flow/scripts/common.tcl
source flow/scripts/eco_route.tcl
set ::env(CORNER) {SS FF}
set ::clock_tree_built 1
open_stage 12_route
file mkdir $build_dir/reports

# ASAP7 has one set of extraction rules, so the routed block's SPEF serves both corners.
foreach view {SS FF} {
    read_spef -corner $view $build_dir/12_route.spef
}

# Hold must reach the margin; a swapped cell must keep this much setup slack on its pins.
# The 900 MHz grade's sign-off read its worst hold, on a scan input port, 3 ps below this stage's
# figure (run r12: +3.9 against +7.0 ps at FF), so the grade asks for 10 ps.
set hold_margin [expr {[info exists ::env(GRADE)] && $::env(GRADE) eq "900" ? 10.0 : 6.0}]
set setup_reserve 30.0

proc eco_slacks {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco: %s: worst setup %.1f ps, worst hold %.1f ps" $label $setup $hold]
    return [list $setup $hold]
}

# The slower flavour of a master, or nothing
proc slower_master {master_name} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $master_name]} {
            set name [string range $master_name 0 end-[string length $from]]$to
            if {[[ord::get_db] findMaster $name] ne "NULL"} {
                return $name
            }
            return {}
        }
    }
    return {}
}

# The other flavours of a master
proc other_masters {master_name} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem flavour]} {
        return {}
    }
    set names {}
    foreach other {R L SL} {
        if {$other ne $flavour && [[ord::get_db] findMaster $stem$other] ne "NULL"} {
            lappend names $stem$other
        }
    }
    return $names
}

# Setup slack at a cell's signal pins in ps
proc cell_setup_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack ne ""} {
            set worst [expr {min($worst, [sta::time_sta_ui $slack])}]
        }
    }
    return $worst
}

# Move cells on short hold paths to another flavour
# Data cells only get slower (SLVT to LVT, LVT to RVT), and the capturing register takes whichever
# flavour helps. The flavours of a cell share its layout, so no wire changes. A swap stays only if
# the cell keeps its setup reserve.
lassign [eco_slacks "routed block"] setup_before hold_before
set block [ord::get_db_block]
set swaps 0
set kept_swaps {}

# A balanced tree (the 900 MHz grade, the compact) is trimmed on the extracted wires first, so that the
# hold swaps see its final arrivals (flow/scripts/clock_balance.tcl).
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) eq "balanced"} {
    source flow/scripts/clock_balance.tcl
    foreach swap $cb_swaps {
        incr swaps
        lappend kept_swaps $swap
    }
    eco_slacks "after the clock balance"
}
for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $hold_margin -sort_by_slack]
    puts "eco: round $round, [llength $ends] endpoints below $hold_margin ps of hold slack"
    if {![llength $ends]} break
    # A swap updates the timing and frees every path found before it, so paths are found by endpoint name.
    set endpoints [lmap path_end $ends {get_full_name [$path_end pin]}]
    set changed 0
    foreach endpoint $endpoints {
        set path_end [lindex [find_timing_paths -path_delay min -to [sta::find_pin $endpoint]] 0]
        # cells that drive the data path, from the launching register onwards
        # The path holds the launching clock's tree ahead of its startpoint, which stays as it is.
        set cells {}
        set start [get_full_name [get_property $path_end startpoint]]
        set launched 0
        foreach pin [lreverse [[$path_end path] pins]] {
            if {[get_full_name $pin] eq $start} {
                set launched 1
            }
            if {!$launched} continue
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[string match clk* [$inst getName]] || [$inst isDoNotTouch]} continue
            lappend cells $inst
        }
        # Data cells may only get slower. The capturing register comes last and may take any flavour,
        # since a flavour's hold time on an input differs from its speed, so the slack decides.
        set candidates {}
        foreach inst $cells {
            set new [slower_master [[$inst getMaster] getName]]
            if {$new ne ""} {
                lappend candidates [list $inst [list $new]]
            }
        }
        set capture [sta::sta_to_db_inst [get_cells -of_objects [$path_end pin]]]
        if {![$capture isDoNotTouch]} {
            lappend candidates [list $capture [other_masters [[$capture getMaster] getName]]]
        }
        foreach candidate $candidates {
            lassign $candidate inst masters
            set slack [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -to [sta::find_pin $endpoint]] 0] slack]]
            if {$slack >= $hold_margin} break
            set old [[$inst getMaster] getName]
            set best $old
            set best_slack $slack
            foreach new $masters {
                replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$new] 0]
                set after [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -to [sta::find_pin $endpoint]] 0] slack]]
                if {$after > $best_slack && [cell_setup_slack $inst] >= $setup_reserve} {
                    set best $new
                    set best_slack $after
                }
            }
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$best] 0]
            if {$best eq $old} continue
            incr swaps
            incr changed
            lappend kept_swaps [list [$inst getName] $old $best]
        }
    }
    if {!$changed} break
}

# Last, the leaf clock buffers: the capturing leaf may get faster and the launching leaf slower, where
# that lifts the block's worst hold slack and costs no setup slack anywhere.
proc leaf_buffer {pin_name} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [sta::find_pin $pin_name]]]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return NULL
    }
    set driver [[$clock getNet] getFirstOutput]
    return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}
set left [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set endpoints [lmap path_end $left {list [get_full_name [$path_end pin]] [get_full_name [get_property $path_end startpoint]]}]
foreach pair $endpoints {
    lassign $pair endpoint startpoint
    foreach {pin direction} [list $endpoint faster $startpoint slower] {
        set inst [leaf_buffer $pin]
        if {$inst eq "NULL"} continue
        set old [[$inst getMaster] getName]
        set setup_now [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold_now [sta::time_sta_ui [sta::worst_slack_cmd min]]
        set best $old
        set best_hold $hold_now
        foreach new [other_masters $old] {
            set faster [expr {[string match *_SL $new] || ([string match *_L $new] && [string match *_R $old])}]
            if {$faster != ($direction eq "faster")} continue
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$new] 0]
            set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
            set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
            if {$hold_after > $best_hold && $setup_after >= $setup_now} {
                set best $new
                set best_hold $hold_after
            }
        }
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$best] 0]
        if {$best ne $old} {
            incr swaps
            lappend kept_swaps [list [$inst getName] $old $best]
        }
    }
}

foreach swap $kept_swaps {
    puts "eco: swapped [join $swap { }]"
}
puts "eco: $swaps cells moved to another flavour"
eco_slacks "after the swaps"
set left [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
foreach path_end $left {
    puts [format "eco: hold still short at %s, %.1f ps" [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
}

# Drivers of the pins above their slew limit
proc slew_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 4
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
        set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
    }
    return [dict values $drivers]
}

# Move slew-limited drivers to a faster flavour
# A routed net can come out longer than global route estimated it (an INVx1 driving a clock-gate
# enable 88 um away read 344 ps against 320 in run r08). The faster flavour of the same size keeps the
# footprint and the wires, and it stays only where the block's hold slack stays at the margin.
foreach inst [slew_drivers] {
    set old [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $old -> stem flavour]} continue
    set slew_now [sta::max_slew_violation_count]
    set hold_now [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set kept $old
    foreach new [expr {$flavour eq "R" ? [list ${stem}L ${stem}SL] : [list ${stem}SL]}] {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$new] 0]
        set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
        if {[sta::max_slew_violation_count] < $slew_now && $hold_after >= min($hold_now, $hold_margin)} {
            set kept $new
            break
        }
    }
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$kept] 0]
    if {$kept ne $old} {
        incr swaps
        lappend kept_swaps [list [$inst getName] $old $kept]
        puts "eco: swapped [$inst getName] $old $kept for slew"
    }
}

# Slew on the extracted wires
# Global route's estimate left some high-fanout nets (scan enable branches among them) above the
# Liberty slew limit once extracted. repair_design splits them with a margin.
set slew_margin 10
set slew_faults [sta::max_slew_violation_count]
puts "eco: $slew_faults pins over their slew limit on the extracted wires"

# Buffers for slew, and for hold where no swap could help, such as a scan hop from a kept spare flop:
# only their nets are routed again, and new cells keep a site from their neighbours.
# The round runs only with ECO_ROUTE=1, since its detailed route passes over the whole die, which
# takes 25 to 30 minutes on four threads.
set route_eco [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE)}]
if {!$route_eco && ([llength $left] || $slew_faults)} {
    puts "eco: routed repair off; [llength $left] hold endpoints below 0 and $slew_faults slew pins are left"
}
if {$route_eco && ([llength $left] || $slew_faults)} {
    set before [placement_snapshot]
    global_route -start_incremental
    repair_design -slew_margin $slew_margin
    repair_timing -hold -hold_margin 1 -max_buffer_percent 1
    set new_names [place_new_cells $before]
    puts "eco: [llength $new_names] new cells"
    lassign [route_changed_nets $before $build_dir/reports/13_eco_drc.rpt] markers seconds
    if {$markers} {
        error "the ECO route left $markers violations, see $build_dir/reports/13_eco_drc.rpt"
    }
}

# The final extraction judges the repaired block (make timing_final).
check_spares
check_supplies 1
save_stage 13_eco

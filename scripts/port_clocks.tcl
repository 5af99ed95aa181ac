# Genkwa-ITP clock arrival at the port registers, one corner

source [file join [file dirname [info script]] check_common.tcl]

set corner $::env(CORNER)
set read_lefs 0
source flow/scripts/libraries.tcl
set block [open_database]

# Constraints with the tree built
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(MODE_SDC_DIR)] ? $::env(MODE_SDC_DIR) : "flow/constraints"}]/genkwa_itp_func.sdc

# Parasitics from a SPEF of this corner when one is given, else estimated from the placement
set parasitics [read_parasitics]
puts "port_clocks: corner $corner, parasitics $parasitics"

# A clock tree is needed for the figures to mean anything
set buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        incr buffers
    }
}
puts "port_clocks: $buffers clock tree buffers"

# Registers of a clock pin's instance
proc register_of {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    return [expr {[is_register [$inst getMaster]] ? [get_full_name [get_cells -of_objects $pin]] : ""}]
}

# Find the port registers
# An input's registers are the first it reaches, an output's the last that reach it. Scan, clock and
# reset ports have no budget and are left out.
set budgeted {lookup* resolve* fill_in* fill_out* ahb_*}
set port_registers {}
foreach pattern $budgeted {
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {[llength $inputs]} {
        foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
            if {[get_property $pin is_port]} continue
            set register [register_of $pin]
            if {$register ne ""} {
                dict set port_registers $register 1
            }
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
            if {[get_property $pin is_port]} continue
            set register [register_of $pin]
            if {$register ne ""} {
                dict set port_registers $register 1
            }
        }
    }
}
puts "port_clocks: [dict size $port_registers] port registers"
if {![dict size $port_registers]} {
    error "no port registers found"
}

# Collect clock arrivals at every register, late and early
set arrivals {}
foreach cell [get_cells -hierarchical *] {
    set inst [sta::sta_to_db_inst $cell]
    if {![is_register [$inst getMaster]]} continue
    set pin [get_pins -of_objects $cell -filter "name == CLK"]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set clock [get_name [lindex $clocks 0]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} continue
    set port [dict exists $port_registers [get_full_name $cell]]
    dict lappend arrivals $clock [list $late $early $port]
}

# Report each clock
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
foreach clock {core_clk fabric_clk} {
    if {![dict exists $arrivals $clock]} {
        error "no clock arrivals for $clock"
    }
    set entries [dict get $arrivals $clock]
    set period [get_property [get_clocks $clock] period]
    foreach edge {late early} index {0 1} {
        set all [lmap entry $entries {lindex $entry $index}]
        set ports [lmap entry $entries {expr {[lindex $entry 2] ? [lindex $entry $index] : [continue]}}]
        if {![llength $ports]} {
            error "no port register on $clock"
        }
        set all_mean [mean $all]
        set port_mean [mean $ports]
        set worst [tcl::mathfunc::max {*}[lmap value $ports {expr {abs($value - $all_mean)}}]]
        puts [format "port_clocks: %s %s %s: %d port registers of %d, insertion %.1f to %.1f ps, port mean %.1f ps,\
register mean %.1f ps, spread %.1f ps, worst %.1f ps from the register mean (5%% of the period %.1f ps, 30 ps)" \
            $corner $clock $edge [llength $ports] [llength $all] [tcl::mathfunc::min {*}$ports] \
            [tcl::mathfunc::max {*}$ports] $port_mean $all_mean \
            [expr {[tcl::mathfunc::max {*}$ports] - [tcl::mathfunc::min {*}$ports]}] $worst [expr {0.05 * $period}]]
    }
}
if {!$buffers} {
    error "no clock tree in this database, so the figures above are of the unbuffered clock nets"
}
puts "port_clocks: $corner done"

# Genkwa-ITP layout check procedures

set check_faults {}

proc fault {message} {
    lappend ::check_faults $message
    puts "  FAULT: $message"
}

# Run a check body and end with its verdict line
# Any Tcl error inside the body, a missing file or an unexpected object included, fails the check.
proc run_check {name body} {
    if {[catch {uplevel #0 $body} message]} {
        puts "CHECK $name FAIL: $message"
        exit 1
    }
    set count [llength $::check_faults]
    if {$count} {
        puts "CHECK $name FAIL: $count fault(s), first: [lindex $::check_faults 0]"
        exit 1
    }
    puts "CHECK $name PASS"
    exit 0
}

# Open the database named by CHECK_DB
proc open_database {} {
    if {![info exists ::env(CHECK_DB)] || $::env(CHECK_DB) eq ""} {
        error "CHECK_DB does not name a database"
    }
    set path $::env(CHECK_DB)
    if {![file isfile $path]} {
        error "$path does not exist"
    }
    puts "reading $path"
    read_db $path
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$path holds no block"
    }
    return $block
}

proc microns {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc box_area {block box} {
    return [expr {[microns $block [expr {[$box xMax] - [$box xMin]}]] * [microns $block [expr {[$box yMax] - [$box yMin]}]]}]
}

proc box_centre {block box} {
    return [list [microns $block [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
        [microns $block [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# Cell classes by master name
proc is_physical_only {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} \
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc is_register {master} {
    return [regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]
}

proc is_scan_flop {master} {
    return [string match SDF* [$master getName]]
}

proc is_clock_gate {master} {
    return [string match ICG* [$master getName]]
}

proc is_inverter {master} {
    return [regexp {^(INV|CKINV)} [$master getName]]
}

proc is_buffer {master} {
    return [regexp {^(BUF|HB|CKBUF|INV|CKINV)} [$master getName]]
}

proc signal_iterm {inst io_type} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $io_type} {
            return $iterm
        }
    }
    return ""
}

# Scan sinks behind a net
# Follows buffers and inverters and returns {kind object inversions} for every SI pin and scan-out port reached.
proc scan_sinks {net} {
    set sinks {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current inversions
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend sinks [list port $bterm $inversions]
            }
        }
        foreach iterm [$current getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_scan_flop $master] && [$mterm getName] eq "SI"} {
                lappend sinks [list flop $inst $inversions]
            } elseif {[is_buffer $master]} {
                set output [signal_iterm $inst OUTPUT]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inversions + [is_inverter $master]}]]
                }
            }
        }
    }
    return $sinks
}

# Trace every scan chain from scan_in[k] to its port
# Returns a dict of chain number to {flops inversions end_port}, and records a fault for each broken chain.
# An SDFH passes ~SI to QN in shift, so each flop counts as one inversion.
proc trace_chains {block chains} {
    set result {}
    set on_chain {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
            fault "chain $chain: scan_in\[$chain\] is missing or unconnected"
            continue
        }
        set net [$scan_in getNet]
        set flops {}
        set inversions 0
        set end ""
        while 1 {
            set sinks [scan_sinks $net]
            if {[llength $sinks] != 1} {
                set where [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at scan_in\[$chain\]"}]
                fault "chain $chain: [llength $sinks] scan sinks $where"
                break
            }
            lassign [lindex $sinks 0] kind object path_inversions
            incr inversions $path_inversions
            if {$kind eq "port"} {
                set end [$object getName]
                break
            }
            set name [$object getName]
            if {[dict exists $on_chain $name]} {
                fault "chain $chain: $name is already on chain [dict get $on_chain $name]"
                break
            }
            dict set on_chain $name $chain
            lappend flops $object
            incr inversions
            set output [$object findITerm QN]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                fault "chain $chain: $name has no QN net"
                break
            }
            set net [$output getNet]
        }
        if {$end ne "" && $end ne "scan_out\[$chain\]"} {
            fault "chain $chain: ends at $end"
        }
        dict set result $chain [list $flops $inversions $end]
    }
    return $result
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    set hops 0
    while {$net ne "NULL" && [incr hops] < 100} {
        if {[dict exists $::clock_root_cache $net]} {
            return [dict get $::clock_root_cache $net]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                dict set ::clock_root_cache $net [$bterm getName]
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return "undriven net [$net getName]"
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[is_clock_gate $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $master]} {
            set net [[signal_iterm $inst INPUT] getNet]
        } else {
            return "[$inst getName] ([$master getName])"
        }
    }
    return "no clock port"
}
set clock_root_cache {}

# Read the SPEF in CHECK_SPEF, or estimate the wires
# Without a SPEF the wires are estimated from the placement, with clock nets at M5's resistance and
# capacitance as in the flow, or at CHECK_CLOCK_RC (arguments of set_wire_rc -clock, such as
# "-layer M7"); CHECK_PARASITICS=global_route estimates them from a global route with the flow's
# layers and adjustment instead. Both serve to compare estimates with the extracted wires.
proc read_parasitics {} {
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
        if {![file isfile $::env(CHECK_SPEF)]} {
            error "$::env(CHECK_SPEF) does not exist"
        }
        read_spef $::env(CHECK_SPEF)
        return "SPEF $::env(CHECK_SPEF)"
    }
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    set clock_rc "M5"
    if {[info exists ::env(CHECK_CLOCK_RC)] && $::env(CHECK_CLOCK_RC) ne ""} {
        set_wire_rc -clock {*}$::env(CHECK_CLOCK_RC)
        set clock_rc $::env(CHECK_CLOCK_RC)
    }
    set source [expr {[info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : ""}]
    if {$source eq "global_route"} {
        # the flow's global route settings (flow/scripts/grt.tcl), without its repair
        set_routing_layers -signal M2-M7 -clock M4-M7
        set_global_routing_layer_adjustment M2-M7 0.25
        global_route
        estimate_parasitics -global_routing
        return "estimated from a global route"
    } elseif {$source ni {"" placement}} {
        error "CHECK_PARASITICS '$source' is neither placement nor global_route"
    }
    estimate_parasitics -placement
    return "estimated from placement, clock wires at $clock_rc"
}

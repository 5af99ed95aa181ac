# Genkwa-ITP scan chain stitching

set scan_chain_count 16
set scan_fabric_chain 15

# Scan flops of one clock domain, each as {x y cell} with its position in um
proc scan_flops {domain} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flops {}
    foreach cell [get_cells -filter "ref_name =~ SDFH*" *] {
        set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
        set clocks [lsort -unique [lmap clock [get_property $clock_pin clocks] {get_name $clock}]]
        if {$clocks ni {core_clk fabric_clk}} {
            error "[get_full_name $cell] is clocked by '$clocks'"
        }
        if {$clocks ne $domain} continue
        lassign [[sta::sta_to_db_inst $cell] getLocation] x y
        lappend flops [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $cell]
    }
    return $flops
}

# A chain must not end on a flop that samples another domain or a reset pin, because the scan-out
# port would then carry a synchronizer's unsettled first stage.
proc receives_asynchronous {cell own_clock} {
    set reset_ports [lmap port [get_ports {core_rst_n fabric_rst_n}] {get_full_name $port}]
    set data [get_pins -of_objects $cell -filter "name == D"]
    foreach start [get_fanin -to $data -startpoints_only -flat] {
        if {[get_full_name $start] in $reset_ports} {
            return 1
        }
        foreach clock [get_property $start clocks] {
            if {[get_name $clock] ne $own_clock} {
                return 1
            }
        }
    }
    return 0
}

# Move the last flop that samples only its own domain to the tail
proc clean_tail {flops own_clock chain} {
    set tail [expr {[llength $flops] - 1}]
    while {$tail >= 0 && [receives_asynchronous [lindex $flops $tail] $own_clock]} {
        incr tail -1
    }
    if {$tail < 0} {
        error "chain $chain: every flop samples an asynchronous signal"
    }
    return [concat [lreplace $flops $tail $tail] [list [lindex $flops $tail]]]
}

# Remove a signal net that drives nothing, with the buffers and ties that fed only it
proc remove_unloaded {net} {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential]} return
        set inputs {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL"} continue
            if {[$mterm getIoType] eq "OUTPUT" && [$iterm getNet] ne $net} return
            if {[$mterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unloaded $input
        }
    }
    odb::dbNet_destroy $net
}

# The net that feeds a chain's first SI: the scan-in port's net, or past the port buffer once there is one
proc chain_head_net {chain} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $port connect $net
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [string match input* [$inst getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# Hook a chain's tail onto the scan-out port, or onto the port buffer once there is one
proc connect_chain_tail {chain net} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] \
                    && [string match output* [$inst getName]]} {
                set input [$inst findITerm A]
                set old_input [$input getNet]
                $input disconnect
                $input connect $net
                return [list $old_input]
            }
        }
        $port disconnect
    }
    $port connect $net
    return [expr {$old eq "NULL" ? {} : [list $old]}]
}

# Stitch QN to SI along each chain of the dict chain -> cells, from scan_in to scan_out, and remove
# the buffers that fed only the old connections
proc stitch_chains {ordered} {
    set block [ord::get_db_block]
    set old_nets {}
    dict for {chain flops} $ordered {
        foreach cell $flops {
            set si [[sta::sta_to_db_inst $cell] findITerm SI]
            if {[$si getNet] ne "NULL"} {
                dict set old_nets [[$si getNet] getName] [$si getNet]
            }
            $si disconnect
        }
    }
    set lengths {}
    dict for {chain flops} $ordered {
        set net [chain_head_net $chain]
        foreach cell $flops {
            set inst [sta::sta_to_db_inst $cell]
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $net
            }
        }
        foreach old [connect_chain_tail $chain $net] {
            dict set old_nets [$old getName] $old
        }
        lappend lengths [llength $flops]
    }
    set removed_before [llength [$block getInsts]]
    foreach name [dict keys $old_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            remove_unloaded $net
        }
    }
    puts "stitch: [expr {$removed_before - [llength [$block getInsts]]}] buffers of the old connections removed"

    # Every scan flop must now be on a chain
    set loose {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            lappend loose [$inst getName]
        }
    }
    if {[llength $loose]} {
        error "[llength $loose] scan flops are on no chain: [lrange $loose 0 4]"
    }
    return $lengths
}

# Genkwa-ITP A1 change 1: runner-up offered at a counter of 2 or more

# Find the slot valid and upper counter bits of both banks
# A counter of 2 or more has bit 1 or bit 2 set. Taps read the register values, or their complement
# where the netlist holds only that.
set slot_taps [dict create]
foreach bank {0 1} {
    for {set slot 0} {$slot < 4} {incr slot} {
        set base [expr {50 * $slot}]
        foreach {signal bit} [list valid [expr {$base + 49}] counter2 [expr {$base + 48}] counter1 [expr {$base + 47}]] {
            set nets [value_nets "u_bank$bank/result_data_q\[$bit\]" 0]
            if {![llength $nets]} {
                error "a1: no net holds u_bank$bank/result_data_q\[$bit\]"
            }
            dict set slot_taps $bank $slot $signal $nets
        }
    }
}

# Find each port's claim of each bank's hit
# It is the AND4 of the bank's result valid, hit bit and owner (inverted for port 0) and the port's enable.
set claim_taps [dict create]
foreach port {0 1} {
    foreach bank {0 1} {
        set want [lsort [list "u_bank$bank/result_valid_q 0" "u_bank$bank/result_data_q\[200\] 0" \
                             "u_bank$bank/result_owner_q [expr {$port == 0}]" "u_lookup_port$port/enable_result_q 0"]]
        set nets {}
        foreach inst [$block getInsts] {
            if {![string match AND4* [[$inst getMaster] getName]] || ![string match u_lookup_port$port/* [$inst getName]]} continue
            set sources {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [net_source [$iterm getNet]] source inverted
                if {$source eq "NULL"} break
                lappend sources "[register_name $source] $inverted"
            }
            if {[lsort $sources] ne $want} continue
            foreach item [carried_nets [[$inst findITerm Y] getNet] 0] {
                lassign $item net inverted
                if {!$inverted} {
                    lappend nets $net
                }
            }
        }
        if {![llength $nets]} {
            error "a1: no claim net for port $port, bank $bank"
        }
        dict set claim_taps $port $bank $nets
        puts "a1: port $port claims bank $bank on [join [lmap net $nets {$net getName}] {, }]"
    }
}

# Find the synchronized core reset and the runner-up valid registers
set reset_nets [value_nets u_core_reset_sync/stage2 0]
set runner_up [dict create]
foreach port {0 1} {
    dict set runner_up $port [register u_lookup_port$port/resp_second_valid_q]
}

# Build the eligibility of each bank next to its result registers
# A slot is eligible when it is valid and its counter is 2 or more. A bank holds two eligible slots when
# slots 0 and 1 both are, slots 2 and 3 both are, or each pair holds one.
set two_eligible [dict create]
foreach bank {0 1} {
    set points {}
    dict for {slot signals} [dict get $slot_taps $bank] {
        foreach nets [dict values $signals] {
            foreach net $nets {
                lappend points [cell_centre [[$net getFirstOutput] getInst]]
            }
        }
    }
    set here [centroid $points]
    set ineligible {}
    for {set slot 0} {$slot < 4} {incr slot} {
        set taps [dict get $slot_taps $bank $slot]
        set gate [take_spare OAI21x1 $here "bank $bank slot $slot ineligible"]
        set at [cell_centre $gate]
        lappend ineligible [place_gate $gate a1_bank${bank}_slot${slot}_ineligible [list \
            A1 [nearest_net [dict get $taps counter1] $at] \
            A2 [nearest_net [dict get $taps counter2] $at] \
            B [nearest_net [dict get $taps valid] $at]]]
    }
    lassign $ineligible slot0 slot1 slot2 slot3
    set both01 [place_gate [take_spare NOR2x1 $here "bank $bank slots 0 and 1 eligible"] \
        a1_bank${bank}_slots01_eligible [list A $slot0 B $slot1]]
    set either01 [place_gate [take_spare NAND2x1 $here "bank $bank slot 0 or 1 eligible"] \
        a1_bank${bank}_slots01_either [list A $slot0 B $slot1]]
    set either23 [place_gate [take_spare NAND2x1 $here "bank $bank slot 2 or 3 eligible"] \
        a1_bank${bank}_slots23_either [list A $slot2 B $slot3]]
    set not_both23 [place_gate [take_spare OR2x2 $here "bank $bank slots 2 and 3 not both eligible"] \
        a1_bank${bank}_slots23_not_both [list A $slot2 B $slot3]]
    set no_pair [place_gate [take_spare AOI21x1 $here "bank $bank no eligible pair but slots 2 and 3"] \
        a1_bank${bank}_no_pair_besides23 [list A1 $either01 A2 $either23 B $both01]]
    set pair [place_gate [take_spare NAND2x1 $here "bank $bank two eligible slots"] \
        a1_bank${bank}_two_eligible [list A $no_pair B $not_both23]]

    # Drive the lookup ports through a spare OR2 with both inputs joined
    # The ports' gates lie up to 80 um away, too far for a NAND2x1 within the 0.32 ns slew limit.
    set at [cell_centre [[$pair getFirstOutput] getInst]]
    dict set two_eligible $bank [place_gate [take_spare OR2x2 $at "bank $bank two eligible slots, buffered"] \
        a1_bank${bank}_two_eligible_buffered [list A $pair B $pair]]
}

# Gate each port's runner-up valid register
# The register's D moves to "not in reset, and the claimed bank holds two eligible slots", which
# implies the A0 condition of two valid slots.
foreach port {0 1} {
    set flop [dict get $runner_up $port]
    set register_at [cell_centre $flop]
    set no_runner_up {}
    foreach bank {0 1} {
        set source_at [cell_centre [[[dict get $two_eligible $bank] getFirstOutput] getInst]]
        set here [centroid [list $register_at $register_at $source_at]]
        set gate [take_spare NAND2x1 $here "port $port bank $bank no runner-up"]
        lappend no_runner_up [place_gate $gate a1_port${port}_bank${bank}_no_runner_up [list \
            A [nearest_net [dict get $claim_taps $port $bank] [cell_centre $gate]] \
            B [dict get $two_eligible $bank]]]
    }
    set gate [take_spare AOI21x1 $register_at "port $port runner-up valid"]
    set valid [place_gate $gate a1_port${port}_second_valid [list \
        A1 [lindex $no_runner_up 0] A2 [lindex $no_runner_up 1] B [nearest_net $reset_nets [cell_centre $gate]]]]
    reconnect $flop D $valid
}

# Genkwa-ITP scan chains

source flow/scripts/common.tcl
open_stage 7_spares

source flow/scripts/scan_chains.tcl

set core_flops [scan_flops core_clk]
set fabric_flops [scan_flops fabric_clk]
puts "stitch: [llength $core_flops] core_clk flops, [llength $fabric_flops] fabric_clk flops"

# Order a strip of flops up its west half and back down its east half, so both ends lie at the south edge
proc snake {entries} {
    set entries [lsort -real -index 0 $entries]
    set half [expr {[llength $entries] / 2}]
    set up [lsort -real -index 1 [lrange $entries 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 1 [lrange $entries $half end]]
    return [lmap entry [concat $up $down] {lindex $entry 2}]
}

# Cut the core flops into balanced strips from west to east, one chain each
# This first order serves placement; the chains are ordered again along the clock tree once it is built.
set core_chains [expr {$scan_chain_count - 1}]
set core_flops [lsort -real -index 0 $core_flops]
set ordered {}
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    dict set ordered $chain [clean_tail [snake [lrange $core_flops $first $last]] core_clk $chain]
}
dict set ordered $scan_fabric_chain [clean_tail [snake $fabric_flops] fabric_clk $scan_fabric_chain]

set lengths [stitch_chains $ordered]
dict for {chain flops} $ordered {
    puts "stitch: chain $chain, [llength $flops] flops, tail [get_full_name [lindex $flops end]]"
}
puts "stitch: core chains [tcl::mathfunc::min {*}[lrange $lengths 0 end-1]] to [tcl::mathfunc::max {*}[lrange $lengths 0 end-1]] flops"

save_stage 8_stitch

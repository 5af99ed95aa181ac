# Genkwa-ITP A1 reserve report

source flow/scripts/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set read_lefs 0
source flow/scripts/libraries.tcl
read_db $build_dir/$stage.odb
file mkdir $build_dir/reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# List the spare groups and tie cells with their positions
# The second_valid setup reserve is reported by the final timing (logs/timing_final_ss.log).
set out [open $build_dir/reports/a1_reserve.csv w]
puts $out "kind,group,instance,master,x_um,y_um,orient,output_net"
set groups {}
set counts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(spare_\d+)_} $name -> group]} {
        set kind spare
        dict incr groups $group
    } elseif {[string match TIE* $master]} {
        set kind tie
        set group -
    } else {
        continue
    }
    set box [$inst getBBox]
    set output -
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            set output [[$iterm getNet] getName]
        }
    }
    set cell [regsub {_ASAP7_75t_\w+$} $master {}]
    dict incr counts "$kind $cell"
    puts $out [format "%s,%s,%s,%s,%.3f,%.3f,%s,%s" $kind $group $name $master \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [$inst getOrient] $output]
}
close $out
if {[dict size $groups] == 0} {
    error "reserve: no spare group in $stage.odb"
}
puts "reserve: [dict size $groups] spare groups in $stage.odb, written to $build_dir/reports/a1_reserve.csv"
dict for {key count} [lsort -stride 2 -index 0 $counts] {
    puts "reserve: $count $key"
}

# Genkwa-ITP IR feed points

# Read the grid
# FEED_DB names a database with the power grid (4_pdn.odb or later).
read_db $::env(FEED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set y0 [expr {[$core yMin] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]

# Rows of landing points, centred on the core's height
# The chip grid lands on the M9 straps every 50 um in x and y for each rail.
set pitch 50.0
set rows [expr {int(floor(($y1 - $y0) / $pitch)) + 1}]
set first_y [expr {$y0 + (($y1 - $y0) - ($rows - 1) * $pitch) / 2.0}]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "feed_points: no net $net_name"
    }
    # centre of each M9 strap of the net
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ne "M9"} continue
            if {[$box getDY] < [$box getDX]} continue
            lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    set straps [lsort -real -unique $straps]
    if {[llength $straps] < 2} {
        error "feed_points: $net_name has [llength $straps] M9 straps"
    }
    # landing columns: every strap at least one pitch from the last one taken
    set columns {}
    set last -1e9
    foreach x $straps {
        if {$x - $last >= $pitch - 1e-6} {
            lappend columns $x
            set last $x
        }
    }
    set points {}
    foreach x $columns {
        for {set r 0} {$r < $rows} {incr r} {
            lappend points [format {["M9", %.3f, %.3f]} $x [expr {$first_y + $r * $pitch}]]
        }
    }
    puts "feed_points: $net_name [llength $straps] straps, [llength $columns] columns, [llength $points] points"
    puts "sources.$net_name = \[[join $points {, }]\]"
}

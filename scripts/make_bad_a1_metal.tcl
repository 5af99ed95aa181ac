# Genkwa-ITP broken A1 metal copy

# Read the routed database
foreach name {BAD_SOURCE_DB BAD_DB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name does not name a database"
    }
}
puts "reading $::env(BAD_SOURCE_DB)"
read_db $::env(BAD_SOURCE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Find the two inputs of the first spare NAND2
set inst [$block findInst spare_0_nand2_1]
if {$inst eq "NULL"} {
    error "no spare_0_nand2_1 in the database"
}
set first [$inst findITerm A]
set second [$inst findITerm B]
set net [$first getNet]
if {$net eq "NULL" || [$second getNet] ne $net || [$net getWire] eq "NULL"} {
    error "spare_0_nand2_1 A and B are not on one routed net"
}

# Find the V1 via that lands on each pin
proc via_on_pin {wire iterm} {
    set pin [$iterm getBBox]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia] || [$shape getTechVia] eq "NULL"} continue
            if {[[[$shape getTechVia] getBottomLayer] getName] ne "M1"} continue
            lassign [$shape getViaXY] x y
            if {$x >= [$pin xMin] && $x <= [$pin xMax] && $y >= [$pin yMin] && $y <= [$pin yMax]} {
                return [list $x $y]
            }
        }
    }
    error "no V1 via lands on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
lassign [via_on_pin [$net getWire] $first] x1 y1
lassign [via_on_pin [$net getWire] $second] x2 y2

# Join them with an M1 wire from one via to the other
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [$tech findLayer M1] ROUTED
$encoder addPoint $x1 $y1
if {$y1 != $y2} {
    $encoder addPoint $x2 $y1
}
$encoder addPoint $x2 $y2
$encoder end
puts [format "joined spare_0_nand2_1/A at (%.3f, %.3f) um to B at (%.3f, %.3f) um by M1 on %s" \
    [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}] [$net getName]]

write_db $::env(BAD_DB)
puts "wrote $::env(BAD_DB)"

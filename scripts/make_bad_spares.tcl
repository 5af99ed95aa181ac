# Genkwa-ITP broken spare reach copy

# Read the placed database
foreach name {BAD_SOURCE_DB BAD_DB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name does not name a database"
    }
}
puts "reading $::env(BAD_SOURCE_DB)"
read_db $::env(BAD_SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the macro row's span
set row_lx 1e12
set row_ux -1e12
set row_ly 1e12
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set row_lx [expr {min($row_lx, [$box xMin])}]
    set row_ux [expr {max($row_ux, [$box xMax])}]
    set row_ly [expr {min($row_ly, [$box yMin])}]
}
if {$row_ux < $row_lx} {
    error "no macro in the database"
}
puts [format "macro row from %.3f to %.3f um, bottom at %.3f um" \
    [expr {double($row_lx) / $dbu}] [expr {double($row_ux) / $dbu}] [expr {double($row_ly) / $dbu}]]

# Remove the groups beside the macro row
# This stands for row segments beside the row that are too narrow to hold a group and so are left unserved.
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> group]} continue
    dict lappend groups $group $inst
}
set removed 0
dict for {group insts} $groups {
    set box [[lindex $insts 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $row_ly || ($x > $row_lx && $x < $row_ux)} continue
    foreach inst $insts {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    puts [format "removed %s at (%.3f, %.3f) um" $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr removed
}
if {!$removed} {
    error "no spare group stands beside the macro row"
}
puts "removed $removed groups beside the macro row"
write_db $::env(BAD_DB)

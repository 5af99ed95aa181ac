# Genkwa-ITP layout shapes for the pictures

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "9_place"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

proc box_um {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Write one line a shape: class and box in um
set out [open $build_dir/${stage}_shapes.txt w]
puts $out "die [box_um [$block getDieArea]]"
puts $out "core [box_um [$block getCoreArea]]"
foreach blockage [$block getBlockages] {
    puts $out "blockage [box_um [$blockage getBBox]]"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set class macro
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(FILLER|DECAP|TAP)} [$master getName]]} {
        continue
    } elseif {[string match spare_* [$inst getName]]} {
        set class spare
    } elseif {[regexp {^([^/]+)/} [$inst getName] -> module]} {
        set class [regsub {\d+$} $module {}]
    } else {
        set class top
    }
    puts $out "$class [box_um [$inst getBBox]]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        puts $out "pin [box_um [$bpin getBBox]]"
    }
}
close $out
puts "picture: wrote $build_dir/${stage}_shapes.txt"

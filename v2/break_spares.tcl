# Broken copy of a placed stage for the self-test of the derivative's floorplan check
# The spare group that most registers have as their only one within reach
# is taken away.

source [file join [file dirname [info script]] settings.tcl]

load_libraries
read_db $stage_dir/$::env(STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Groups by footprint
set boxes [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> index]} continue
    set box [$inst getBBox]
    if {[dict exists $boxes $index]} {
        lassign [dict get $boxes $index] x1 y1 x2 y2
        dict set boxes $index [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                                   [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
        dict set boxes $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
# Registers with one group within reach
set reach [expr {$spare_reach * $dbu}]
set only [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(SDF|DFF)} [$master getName]] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set near {}
    dict for {index group} $boxes {
        lassign $group x1 y1 x2 y2
        if {hypot(max(0, max($x1 - $x, $x - $x2)), max(0, max($y1 - $y, $y - $y2))) <= $reach} { lappend near $index }
    }
    if {[llength $near] == 1} { dict incr only [lindex $near 0] }
}
if {![dict size $only]} { error "break_spares: every register has two spare groups within reach" }
set victim [lindex [lsort -stride 2 -index 1 -integer -decreasing $only] 0]
set nets [lmap net [$block getNets] {expr {[string match spare_${victim}_* [$net getName]] ? $net : [continue]}}]
foreach net $nets { $net setDoNotTouch 0 }
foreach inst [$block getInsts] {
    if {![string match spare_${victim}_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
foreach net $nets { odb::dbNet_destroy $net }
puts "break_spares: spare group $victim taken away, the only one within reach of [dict get $only $victim] registers"

write_db $stage_dir/selftest_spares.odb

# Utilization and aspect ratio of the floorplan stage

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]

set utilization_target 53.0
set utilization_margin 1.0
set aspect_target 1.3
set aspect_margin 0.02

proc result {verdict figure limit detail} {
    puts "CHECK utilization $verdict $figure $limit ($detail)"
    if {$verdict ne "PASS"} { exit 1 }
    exit 0
}

set database $stage_dir/1_floorplan.odb
if {![file readable $database]} {
    result FAIL missing "${utilization_target}%+-${utilization_margin}" "no $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core
# The rows give the core. Taps cut them round the macros, but the outer
# rows still span the whole core.
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
if {$core_width <= 0 || $core_height <= 0} {
    result FAIL no-core "${utilization_target}%+-${utilization_margin}" "the stage has no rows"
}
set core_area [expr {$core_width * $core_height}]

# Cells and macros
# Taps and end caps are left out, as the outline leaves them out. Plain
# flops count at the size of their scan twins, which replace them in the
# next stage, so the figure is the one that the layout starts from.
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [$master isEndCap]} continue
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(S?L)$} $name -> size vt]} {
        set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$cells == 0 || $macro_area == 0} {
    result FAIL no-cells "${utilization_target}%+-${utilization_margin}" "$cells cells and $macro_area um2 of macros"
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {$core_width / $core_height}]
set detail [format "core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, aspect %.3f against %.2f+-%.2f, long side east-west" \
                $core_width $core_height $cell_area $macro_area $aspect $aspect_target $aspect_margin]
set verdict PASS
if {abs($utilization - $utilization_target) > $utilization_margin} { set verdict FAIL }
if {abs($aspect - $aspect_target) > $aspect_margin || $core_width <= $core_height} { set verdict FAIL }
result $verdict [format "%.2f%%" $utilization] "${utilization_target}%+-${utilization_margin}" $detail

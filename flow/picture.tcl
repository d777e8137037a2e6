# Pictures of the placed layout

set platform_dir $::env(PLATFORM_DIR)
set stage_dir $::env(STAGE_DIR)
set image_dir $::env(IMAGE_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeram7_64x256 fakeram7_64x28 fakeregfile_32x46} {
    read_lef $platform_dir/lef/$master.lef
}
if {[info exists ::env(DEF)]} {
    read_def $::env(DEF)
} else {
    read_def $stage_dir/6_detail_place.def
}

# Layout
# The supply straps and their pins would hide the cells, and on a final DEF
# so would the fill and the signal wires, so this session drops them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}
foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    }
}
save_image -width 1600 $image_dir/placed.png

# Placement density
# Cell area over free area in 5 um bins, written as a grid for the picture
# script. A bin under a macro has no free area and reads -1.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin [expr {5 * $dbu}]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double($bin)))}]
set rows [expr {int(ceil(([$core yMax] - [$core yMin]) / double($bin)))}]
proc spread {grid box value_per_area x0 y0 bin columns rows} {
    upvar $grid cells
    set first_column [expr {max(0, ([$box xMin] - $x0) / $bin)}]
    set last_column [expr {min($columns - 1, ([$box xMax] - 1 - $x0) / $bin)}]
    set first_row [expr {max(0, ([$box yMin] - $y0) / $bin)}]
    set last_row [expr {min($rows - 1, ([$box yMax] - 1 - $y0) / $bin)}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
        set left [expr {max([$box xMin], $x0 + $column * $bin)}]
        set right [expr {min([$box xMax], $x0 + ($column + 1) * $bin)}]
        for {set row $first_row} {$row <= $last_row} {incr row} {
            set bottom [expr {max([$box yMin], $y0 + $row * $bin)}]
            set top [expr {min([$box yMax], $y0 + ($row + 1) * $bin)}]
            set key $column,$row
            set cells($key) [expr {$cells($key) + $value_per_area * ($right - $left) * double($top - $bottom)}]
        }
    }
}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set used($column,$row) 0.0
        set blocked($column,$row) 0.0
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        spread blocked $box 1.0 [$core xMin] [$core yMin] $bin $columns $rows
    } elseif {![string match TAPCELL* [[$inst getMaster] getName]]} {
        spread used $box 1.0 [$core xMin] [$core yMin] $bin $columns $rows
    }
}
file mkdir $stage_dir/reports
set out [open $stage_dir/reports/placement_density.csv w]
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line {}
    for {set column 0} {$column < $columns} {incr column} {
        set free [expr {double($bin) * $bin - $blocked($column,$row)}]
        lappend line [expr {$free < 0.1 * $bin * $bin ? -1 : [format %.3f [expr {$used($column,$row) / $free}]]}]
    }
    puts $out [join $line ,]
}
close $out

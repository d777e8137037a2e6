# Floorplan of tree_verifier_v2: the shared floorplan, with engine regions cut to a density

source [file join [file dirname [info script]] floorplan.tcl]

# Engine cell area
# Flops count at the size of their scan twins, as in the outline.
proc cell_area {inst} {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(S?L)$} [$master getName] -> size vt]} {
        set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}
set engine_areas {}
dict for {index members} $engines {
    dict set engine_areas $index [tcl::mathop::+ 0.0 {*}[lmap inst $members {cell_area $inst}]]
}
set largest [tcl::mathfunc::max 0.0 {*}[dict values $engine_areas]]

# Band strip
# The column east of the rows runs the whole core height and the strip only
# across the band, so the strip takes what the column lacks.
set column_width [expr {$core_right - $engine_west}]
set band_low [expr {$band_bottom + $macro_halo}]
set band_high [expr {$band_top - $macro_halo}]
set band_height [expr {$band_high - $band_low}]
set needed [expr {$engine_count * $largest / $engine_density}]
set strip [expr {max($engine_column_band, ($needed - $column_width * $core_height) / $band_height)}]
set strip [expr {$site_width * ceil($strip / $site_width - 1e-6)}]
set walk_east [expr {$walk_x + $walk_width + 2 * $macro_halo}]
if {$engine_west - $strip < $walk_east} {
    set strip [expr {$site_width * floor(($engine_west - $walk_east) / $site_width)}]
    puts [format "Engine regions: the band strip stops at the walk table, %.2f um wide" $strip]
}
set strip_west [expr {$engine_west - $strip}]

# Slices
# Each engine gets an equal share of column and strip, from south to north.
proc area_below {y} {
    global core_bottom column_width strip band_low band_height
    expr {$column_width * ($y - $core_bottom) + $strip * min($band_height, max(0.0, $y - $band_low))}
}
set total [area_below $core_top]
set edges [list $core_bottom]
for {set index 1} {$index < $engine_count} {incr index} {
    set low $core_bottom
    set high $core_top
    for {set step 0} {$step < 40} {incr step} {
        set middle [expr {($low + $high) / 2}]
        if {[area_below $middle] < $total * $index / $engine_count} { set low $middle } else { set high $middle }
    }
    lappend edges [expr {$core_bottom + $site_height * round(($low - $core_bottom) / $site_height)}]
}
lappend edges $core_top

foreach group [$block getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

proc box_in {region x1 y1 x2 y2} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
dict for {index members} $engines {
    set bottom [lindex $edges $index]
    set top [lindex $edges [expr {$index + 1}]]
    set region [odb::dbRegion_create $block engine_$index]
    $region setRegionType INCLUSIVE
    box_in $region $engine_west $bottom $core_right $top
    set area [expr {$column_width * ($top - $bottom)}]
    set low [expr {max($bottom, $band_low)}]
    set high [expr {min($top, $band_high)}]
    if {$low < $high} {
        box_in $region $strip_west $low $engine_west $high
        set area [expr {$area + $strip * ($high - $low)}]
    }
    set group [odb::dbGroup_create $region engine_$index]
    foreach inst $members { $group addInst $inst }
    puts [format "Region engine_%d: %d cells, %.0f um2 of cells in %.0f um2, density %.1f%%" $index \
              [llength $members] [dict get $engine_areas $index] $area [expr {100 * [dict get $engine_areas $index] / $area}]]
}

save_stage 1_floorplan

# Floorplan of tree_verifier

source [file join [file dirname [info script]] settings.tcl]

load_libraries
read_verilog $::env(NETLIST)
link_design tree_verifier
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_height 0.27
set site_width 0.054

# Outline
# Flops are counted at the size of their scan twins, which replace them
# right after this step.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(S?L)$} [$master getName] -> size vt]} {
        set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {$site_height * round(sqrt($core_area / $aspect_ratio) / $site_height)}]
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
if {[llength $frozen_core]} {
    lassign $frozen_core core_width core_height
}

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_right [expr {$core_right + $core_margin}]
set die_top [expr {$core_top + $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_right $die_top] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# The rows snap the core to their own grid, and the rest of the floorplan
# goes by the core that they give.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
          $cell_area $macro_area $core_width $core_height]

# Data macros
# Each row holds two facing pairs. The west macro of a pair is mirrored, so
# that both turn their pins (all on one M4 edge) to the channel between them.
proc macro_size {master} {
    set lib_master [[ord::get_db] findMaster $master]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$lib_master getWidth] / double($dbu)}] [expr {[$lib_master getHeight] / double($dbu)}]
}
lassign [macro_size fakeram7_64x256] data_width data_height
set pair_width [expr {2 * $data_width + $data_channel}]
# Macros go on the 48 nm grid of their M4 pins, so the north row is rounded
# down onto it to stay inside the core.
set north_y [expr {0.048 * floor(($core_top - $data_height) / 0.048)}]
foreach macro [data_macros] {
    lassign $macro cell way half
    set pair [expr {$way / 2}]
    set x [expr {$core_left + $pair * ($pair_width + $pair_gap)}]
    if {$way % 2} {
        set x [expr {$x + $data_width + $data_channel}]
        set orientation R0
    } else {
        set orientation MY
    }
    set y [expr {$half ? $north_y : $core_bottom}]
    place_macro -macro_name [get_full_name $cell] -location [list $x $y] -orientation $orientation
}
set row_end [expr {$core_left + 2 * $pair_width + $pair_gap}]
set band_bottom [expr {$core_bottom + $data_height}]
set band_top $north_y

# Tag and walk table macros
# They stand in a column just east of the lookup registers, pins west, in
# the middle of the band.
lassign [macro_size fakeram7_64x28] tag_width tag_height
lassign [macro_size fakeregfile_32x46] walk_width walk_height
set tag_x [expr {$core_left + $tag_column_x}]
set tag_step [expr {$tag_height + $tag_spacing}]
set tag_cells [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram7_64x28" *] {get_full_name $cell}]]
if {[llength $tag_cells] != 4} { error "floorplan: [llength $tag_cells] tag macros found, not 4" }
set band_middle [expr {($band_bottom + $band_top) / 2}]
set tag_y [expr {$band_middle - ([llength $tag_cells] * $tag_step - $tag_spacing) / 2}]
foreach name $tag_cells {
    place_macro -macro_name $name -location [list $tag_x $tag_y] -orientation R0
    set tag_y [expr {$tag_y + $tag_step}]
}
set walk_x [expr {$tag_x + $tag_width + $walk_gap}]
foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_32x46" *] {
    place_macro -macro_name [get_full_name $cell] \
        -location [list $walk_x [expr {$band_middle - $walk_height / 2}]] -orientation R0
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Keep-outs
# Rows stop a halo short of every macro, so no cell sits on a macro's pins,
# and the taps below drop row pieces under 6 um, which takes the gap between
# the two pairs of a row out of placement. That gap carries pin wires only.
# The channels inside the pairs take buffers and the fill registers at their
# mouths but no other logic, so we give them a soft blockage.
proc soft_blockage {x1 y1 x2 y2} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [odb::dbBlockage_create [ord::get_db_block] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                 [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $box setSoft
}
foreach y [list $core_bottom $north_y] {
    foreach pair {0 1} {
        set channel_x [expr {$core_left + $pair * ($pair_width + $pair_gap) + $data_width}]
        soft_blockage $channel_x $y [expr {$channel_x + $data_channel}] [expr {$y + $data_height}]
    }
}

# Engine regions
# The engines share the east column beyond the macro rows and the east part
# of the band, cut into one slice for each engine from south to north. A region
# draws each engine's cells into its slice, and other logic may still enter.
set engine_west [expr {$row_end + $macro_halo}]
set band_west [expr {$engine_west - $engine_column_band}]
set engines [dict create]
foreach cell [get_cells -hierarchical g_engine*] {
    if {[regexp {^g_engine\[(\d+)\]\.u_engine\.} [get_full_name $cell] -> index]} {
        dict lappend engines $index [sta::sta_to_db_inst $cell]
    }
}
set engine_count [dict size $engines]
set slice [expr {$core_height / max(1, $engine_count)}]
dict for {index members} $engines {
    set bottom [expr {$core_bottom + $index * $slice}]
    set top [expr {$bottom + $slice}]
    set region [odb::dbRegion_create $block engine_$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($engine_west * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($core_right * $dbu)}] [expr {round($top * $dbu)}]
    set low [expr {max($bottom, $band_bottom + $macro_halo)}]
    set high [expr {min($top, $band_top - $macro_halo)}]
    if {$low < $high} {
        odb::dbBox_create $region [expr {round($band_west * $dbu)}] [expr {round($low * $dbu)}] \
            [expr {round($engine_west * $dbu)}] [expr {round($high * $dbu)}]
    }
    set group [odb::dbGroup_create $region engine_$index]
    foreach inst $members { $group addInst $inst }
    puts [format "Region engine_%d: %d cells" $index [llength $members]]
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Pins
# West and east pins beside a macro row go on M6, which passes over the
# macros; the rest use M4. North and south pins use M5.
proc edge_pins {names side from to} {
    global die_right die_top band_bottom band_top
    set count [llength $names]
    if {!$count} return
    set step [expr {($to - $from) / $count}]
    set at [expr {$from + $step / 2}]
    foreach name $names {
        switch $side {
            west  { set location [list 0 $at] }
            east  { set location [list $die_right $at] }
            south { set location [list $at 0] }
            north { set location [list $at $die_top] }
        }
        if {$side in {west east}} {
            set layer [expr {$at > $band_bottom && $at < $band_top ? "M4" : "M6"}]
        } else {
            set layer M5
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $step}]
    }
}
proc port_names {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}
proc bits {name high low} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

set west_middle [expr {$core_bottom + $core_height / 2}]
set lookup_low [expr {$west_middle - $west_lookup_span / 2}]
set lookup_high [expr {$west_middle + $west_lookup_span / 2}]
edge_pins [bits fill_data 255 0] west $core_bottom $lookup_low
edge_pins [concat [port_names lookup_*] fill_valid fill_ready [port_names fill_tag*]] west $lookup_low $lookup_high
edge_pins [bits fill_data 511 256] west $lookup_high $core_top

edge_pins [port_names response_*] east [expr {$band_bottom + 10.0}] [expr {$band_top - 10.0}]

set north_gap [expr {$core_left + $pair_width}]
edge_pins [port_names fetch_*] north $north_gap [expr {$north_gap + $pair_gap}]

edge_pins {clk_core rst_core_n} south $north_gap [expr {$north_gap + $pair_gap}]
set south_ports [concat clk_fabric rst_fabric_n [port_names ahb_*] scan_en [port_names scan_in*] [port_names scan_out*]]
edge_pins $south_ports south [expr {$row_end + $macro_halo}] [expr {$core_right - 2.0}]

# Routing layers
set_routing_layers -signal $signal_layers

save_stage 1_floorplan

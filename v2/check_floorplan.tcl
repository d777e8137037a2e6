# Floorplan and spare cell targets of tree_verifier_v2, on the stage that STAGE names

source [file join [file dirname [info script]] settings.tcl]

set stage $::env(STAGE)
load_stage $stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tolerance [expr {round(0.1 * $dbu)}]
set misses {}
proc miss {text} { lappend ::misses $text }
proc um {value} { expr {$value / double($::dbu)} }
proc plain {name} { string map {\\ ""} $name }

# Outline
# The core is the die less its margin. Flops count at scan size, so the
# figure holds from the floorplan on: 53% there, and a few points more once
# layout adds its buffers and the spares.
set die [$block getDieArea]
set margin [expr {round($core_margin * $dbu)}]
lassign [list [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] [expr {[$die xMax] - $margin}] \
             [expr {[$die yMax] - $margin}]] core_left core_bottom core_right core_top
set core_width [um [expr {$core_right - $core_left}]]
set core_height [um [expr {$core_top - $core_bottom}]]

proc scan_size {master} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(S?L)$} [$master getName] -> size vt]} {
        return [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    return $master
}
proc area_of {inst} {
    set master [scan_size [$inst getMaster]]
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}
set used 0.0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    set used [expr {$used + [area_of $inst]}]
}
set filled [expr {$used / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "Outline: core %.3f x %.3f um (%.0f um2), aspect %.3f, utilization %.1f%%" \
          $core_width $core_height [expr {$core_width * $core_height}] $aspect [expr {100 * $filled}]]
if {[llength $frozen_core]} {
    lassign $frozen_core want_width want_height
    if {abs($core_width - $want_width) > 0.06 || abs($core_height - $want_height) > 0.28} {
        miss [format "outline: core %.3f x %.3f um, not the frozen %s x %s" $core_width $core_height $want_width $want_height]
    }
}
set site [[lindex [$block getRows] 0] getSite]
foreach size [list $core_width $core_height] step [list [um [$site getWidth]] [um [$site getHeight]]] {
    if {abs($size / $step - round($size / $step)) > 0.01} { miss [format "outline: %.3f um is no whole number of %.3f um steps of the sites" $size $step] }
}
if {abs($aspect - $aspect_ratio) > 0.01} { miss [format "outline: aspect %.3f, not %.1f with the long side east-west" $aspect $aspect_ratio] }
if {$filled < $utilization - 0.005 || $filled > 0.62} {
    miss [format "outline: utilization %.1f%% lies outside %.1f%% to 62%%" [expr {100 * $filled}] [expr {100 * $utilization - 0.5}]]
}

# Data macros
# Two rows flush with the north and south edges, way 0 flush with the west
# edge, and in each row two pairs that face each other across their channel,
# the even way mirrored.
set data {}
foreach macro [data_macros] {
    lassign $macro cell way half
    set inst [sta::sta_to_db_inst $cell]
    dict set data $way,$half $inst
    set box [$inst getBBox]
    set name [get_full_name $cell]
    set want [expr {$way % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $want} { miss "macros: $name is [$inst getOrient], not $want" }
    if {$half && abs([$box yMax] - $core_top) > $tolerance} { miss "macros: $name is not flush with the north edge" }
    if {!$half && abs([$box yMin] - $core_bottom) > $tolerance} { miss "macros: $name is not flush with the south edge" }
    if {$way == 0 && abs([$box xMin] - $core_left) > $tolerance} { miss "macros: $name is not flush with the west edge" }
    if {![$inst isFixed]} { miss "macros: $name is not fixed" }
}
proc data_box {way half} { [dict get $::data $way,$half] getBBox }
foreach half {0 1} {
    foreach {west east} {0 1 2 3} {
        set channel [um [expr {[[data_box $east $half] xMin] - [[data_box $west $half] xMax]}]]
        if {abs($channel - $data_channel) > 0.1} { miss [format "macros: the channel of ways %d and %d, half %d, is %.2f um" $west $east $half $channel] }
    }
    set gap [um [expr {[[data_box 2 $half] xMin] - [[data_box 1 $half] xMax]}]]
    if {abs($gap - $pair_gap) > 0.1} { miss [format "macros: the pairs of half %d stand %.2f um apart, not %.1f" $half $gap $pair_gap] }
}
set band_bottom [[data_box 0 0] yMax]
set band_top [[data_box 0 1] yMin]
set row_east [[data_box 3 0] xMax]
puts [format "Band: %.2f um between the rows, which end %.2f um from the west edge" [um [expr {$band_top - $band_bottom}]] \
          [um [expr {$row_east - $core_left}]]]

# Tag and walk table macros
# A column of tag macros just east of the lookup registers, middle of the
# band, and the walk table east of it.
proc macro_size {master} {
    set lib_master [[ord::get_db] findMaster $master]
    list [$lib_master getWidth] [$lib_master getHeight]
}
lassign [macro_size fakeram7_64x28] tag_width tag_height
lassign [macro_size fakeregfile_32x46] walk_width walk_height
set band_middle [expr {($band_bottom + $band_top) / 2.0}]
set tag_x [expr {$core_left + round($tag_column_x * $dbu)}]
set tag_step [expr {$tag_height + round($tag_spacing * $dbu)}]
set tag_names [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram7_64x28" *] {get_full_name $cell}]]
set tag_y [expr {$band_middle - ([llength $tag_names] * $tag_step - round($tag_spacing * $dbu)) / 2.0}]
proc expect_at {name x y} {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    lassign [$inst getLocation] at_x at_y
    if {abs($at_x - $x) > $::tolerance || abs($at_y - $y) > $::tolerance} {
        miss [format "macros: %s lies at (%.2f, %.2f), not (%.2f, %.2f)" $name [um $at_x] [um $at_y] [um $x] [um $y]]
    }
    if {[$inst getOrient] ne "R0"} { miss "macros: $name is [$inst getOrient], not R0" }
}
foreach name $tag_names {
    expect_at $name $tag_x $tag_y
    set tag_y [expr {$tag_y + $tag_step}]
}
set walk_x [expr {$tag_x + $tag_width + round($walk_gap * $dbu)}]
foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_32x46" *] {
    expect_at [get_full_name $cell] $walk_x [expr {$band_middle - $walk_height / 2.0}]
}

# Pins, edge by edge in order
# West and east run south to north, north and south west to east. The west
# edge takes fill_data[255:0], the lookup group about its middle, then
# fill_data[511:256].
proc names {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}
proc bits {name high low} {
    set found {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend found "$name\[$bit\]" }
    return $found
}
set lookup_group [concat [names lookup_*] fill_valid fill_ready [names fill_tag*]]
set fabric_group [concat clk_fabric rst_fabric_n [names ahb_*] scan_en [names scan_in*] [names scan_out*]]
set edges [dict create \
    west [concat [bits fill_data 255 0] $lookup_group [bits fill_data 511 256]] \
    east [names response_*] \
    north [names fetch_*] \
    south [concat clk_core rst_core_n $fabric_group]]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} { miss "pins: [plain [$bterm getName]] is not placed"; continue }
    set box [lindex [$pin getBoxes] 0]
    dict set pins [plain [$bterm getName]] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
}
set listed [concat {*}[dict values $edges]]
foreach name [dict keys $pins] {
    if {$name ni $listed} { miss "pins: $name belongs to no edge" }
}
proc side_of {x y} {
    set die [[ord::get_db_block] getDieArea]
    set near $::tolerance
    if {$x <= [$die xMin] + $near} { return west }
    if {$x >= [$die xMax] - $near} { return east }
    if {$y <= [$die yMin] + $near} { return south }
    if {$y >= [$die yMax] - $near} { return north }
    return inside
}
dict for {edge order} $edges {
    set along [expr {$edge in {west east} ? 1 : 0}]
    set last ""
    foreach name $order {
        if {![dict exists $pins $name]} { miss "pins: $name is missing"; continue }
        lassign [dict get $pins $name] x y layer
        set side [side_of $x $y]
        if {$side ne $edge} { miss "pins: $name is on the $side edge, not $edge" }
        if {[scan $layer M%d level] != 1 || $level > 7} { miss "pins: $name is on $layer, above M7" }
        set at [expr {$along ? $y : $x}]
        if {$last ne "" && $at <= [lindex $last 1]} { miss "pins: $name comes before [lindex $last 0] on the $edge edge" }
        set last [list $name $at]
    }
}
proc within {names axis low high text} {
    set names [lmap name $names {expr {[dict exists $::pins $name] ? $name : [continue]}}]
    if {![llength $names]} return
    set values [lmap name $names {lindex [dict get $::pins $name] [expr {$axis eq "y"}]}]
    set first [tcl::mathfunc::min {*}$values]
    set last [tcl::mathfunc::max {*}$values]
    if {$first < $low || $last > $high} {
        miss [format "pins: %s to %s run from %.2f to %.2f um, outside %s (%.2f to %.2f)" [lindex $names 0] [lindex $names end] \
                  [um $first] [um $last] $text [um $low] [um $high]]
    }
}
set middle [expr {($core_bottom + $core_top) / 2}]
set lookup_half [expr {round($west_lookup_span * $dbu / 2)}]
within [bits fill_data 255 0] y $core_bottom $middle "the south half of the west edge"
within [bits fill_data 511 256] y $middle $core_top "the north half of the west edge"
within $lookup_group y [expr {$middle - $lookup_half}] [expr {$middle + $lookup_half}] "the middle of the west edge"
within [names response_*] y $band_bottom $band_top "the band"
within [names fetch_*] x [[data_box 1 1] xMax] [[data_box 2 1] xMin] "the gap between the north pairs"
within {clk_core rst_core_n} x [[data_box 1 0] xMax] [[data_box 2 0] xMin] "the gap between the south pairs"
within $fabric_group x $row_east $core_right "the south edge east of the south row"

# Engine regions
# The clock tree stage removes them, so from there on they are not judged.
set engine_count [llength [lsort -unique [lmap cell [get_cells -hierarchical g_engine*] {
    expr {[regexp {^g_engine\[(\d+)\]\.} [get_full_name $cell] -> index] ? $index : [continue]}}]]]
set regions [$block getRegions]
if {![llength $regions] && ![regexp {^(7_|8_|9_|10_|final)} $stage]} { miss "regions: none for $engine_count engines" }
if {[llength $regions] && [llength $regions] != $engine_count} { miss "regions: [llength $regions] for $engine_count engines" }
foreach region $regions {
    set area 0.0
    foreach box [$region getBoundaries] {
        set area [expr {$area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
    }
    set cells 0.0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] { set cells [expr {$cells + [area_of $inst]}] }
    }
    set density [expr {$cells / max($area, 1e-9)}]
    puts [format "Region %s: %.0f um2 of cells in %.0f um2, density %.1f%%" [$region getName] $cells $area [expr {100 * $density}]]
    if {$density > $engine_density + 1e-4} {
        miss [format "regions: %s holds its cells at %.1f%%, over %.0f%%" [$region getName] [expr {100 * $density}] [expr {100 * $engine_density}]]
    }
}

# Spare groups
# A group is complete when it has every cell of its kind, fixed, each data
# input on the group's tie, each output open, and its flop clocked by
# clk_core and out of the chains.
set kinds [dict create]
foreach {role cell} $spare_cells { dict set kinds $role $cell$spare_suffix }
set spare_sets [dict create]
set spare_count 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(.+)$} [$inst getName] -> index role]} continue
    dict set spare_sets $index $role $inst
    incr spare_count
}
proc tie_net_of {members role} {
    if {![dict exists $members $role]} { return NULL }
    foreach iterm [[dict get $members $role] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
proc group_faults {index members} {
    global kinds
    set faults {}
    dict for {role master} $kinds {
        if {![dict exists $members $role]} { lappend faults "has no $role"; continue }
        set inst [dict get $members $role]
        if {[[$inst getMaster] getName] ne $master} { lappend faults "$role is [[$inst getMaster] getName]" }
        if {![$inst isFixed]} { lappend faults "$role is not fixed" }
    }
    if {[llength $faults]} { return $faults }
    dict for {role inst} $members {
        if {[string match tie_* $role]} continue
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set tie [tie_net_of $members [expr {$role eq "flop" && $pin eq "SI" ? "tie_flop" : "tie_gates"}]]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend faults "$role/$pin drives a load" }
            } elseif {$role eq "flop" && $pin eq "CLK"} {
                set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
                if {$clocks ne "clk_core"} { lappend faults "flop/CLK is clocked by {$clocks}, not clk_core" }
            } elseif {[$iterm isInputSignal] && ($net eq "NULL" || $net ne $tie)} {
                lappend faults "$role/$pin is not on its tie"
            }
        }
    }
    return $faults
}
set complete {}
dict for {index members} $spare_sets {
    set faults [group_faults $index $members]
    if {[llength $faults]} {
        miss "spares: group $index [join $faults {, }]"
        continue
    }
    set boxes [lmap inst [dict values $members] {$inst getBBox}]
    lappend complete [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
                          [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
set instances 0
foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} { incr instances }
}
set wanted [expr {$row_area / ($spare_pitch * $spare_pitch)}]
puts [format "Spares: %d complete groups of %d, %d cells (%.2f%% of %d instances), one group per %.0f um2 of rows" \
          [llength $complete] [dict size $spare_sets] $spare_count [expr {100.0 * $spare_count / $instances}] $instances \
          [expr {$row_area / max(1, [llength $complete])}]]
if {[llength $complete] < 0.8 * $wanted} {
    miss [format "spares: %d complete groups, fewer than 80%% of the %.0f that %.0f um2 of rows ask for" [llength $complete] $wanted $row_area]
}

# Spread
# Registers are judged once they are placed legally. Before that, and on
# global placement, which may leave them over macros, every fourth row is
# sampled each micron. The distance runs to the nearest cell of a complete
# group.
set reach [expr {$spare_reach * $dbu}]
set bucket_size [expr {int(2 * $reach)}]
set buckets [dict create]
foreach box $complete {
    lassign $box x1 y1 x2 y2
    for {set column [expr {$x1 / $bucket_size}]} {$column <= $x2 / $bucket_size} {incr column} {
        dict lappend buckets $column,[expr {$y1 / $bucket_size}] $box
    }
}
proc nearest_group {x y} {
    global buckets bucket_size
    set best 1e18
    set column [expr {$x / $bucket_size}]
    set line [expr {$y / $bucket_size}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$column + $dx}],[expr {$line + $dy}]
            if {![dict exists $buckets $key]} continue
            foreach box [dict get $buckets $key] {
                lassign $box x1 y1 x2 y2
                set best [expr {min($best, hypot(max(0, max($x1 - $x, $x - $x2)), max(0, max($y1 - $y, $y - $y2))))}]
            }
        }
    }
    if {$best < 1e18} { return $best }
    foreach box $::complete {
        lassign $box x1 y1 x2 y2
        set best [expr {min($best, hypot(max(0, max($x1 - $x, $x - $x2)), max(0, max($y1 - $y, $y - $y2))))}]
    }
    return $best
}
set points {}
set registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(SDF|DFF|DHL|DLL)} [$master getName]] || [string match spare_* [$inst getName]]} continue
    incr registers
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend points [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set what registers
if {[llength $points] < $registers || [regexp {^(4|5)_} $stage]} {
    set what "row samples"
    set points {}
    set core [$block getCoreArea]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {(([$box yMin] - [$core yMin]) / ([$box yMax] - [$box yMin])) % 4} continue
        for {set x [expr {[$box xMin] + $dbu / 2}]} {$x < [$box xMax]} {incr x $dbu} {
            lappend points [list "row sample" $x [$box yMin]]
        }
    }
}
set far {}
set furthest {none 0 0 0.0}
foreach point $points {
    lassign $point name x y
    set distance [nearest_group $x $y]
    if {$distance > [lindex $furthest 3]} { set furthest [list $name $x $y $distance] }
    if {$distance > $reach} { lappend far $point }
}
lassign $furthest name x y distance
puts [format "Spread: %d %s, the furthest from a complete group %.1f um (%s at %.1f, %.1f)" [llength $points] $what \
          [um $distance] [plain $name] [um $x] [um $y]]
if {[llength $far]} {
    miss [format "spares: %d %s lie more than %.0f um from a complete group, the furthest %.1f um (%s at %.1f, %.1f)" \
              [llength $far] $what $spare_reach [um $distance] [plain $name] [um $x] [um $y]]
}

# Reach map
# Distance from each 5 um bin of the core to the nearest complete group, over
# spare_reach, for the pictures; -1 under a macro.
set bin [expr {5 * $dbu}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
file mkdir $stage_dir/reports
set out [open $stage_dir/reports/spare_reach.csv w]
for {set y [expr {$core_top - $bin / 2}]} {$y > $core_bottom} {incr y -$bin} {
    set line {}
    for {set x [expr {$core_left + $bin / 2}]} {$x < $core_right} {incr x $bin} {
        set value [format %.3f [expr {min(1.0, [nearest_group $x $y] / $reach)}]]
        foreach box $macros {
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { set value -1 }
        }
        lappend line $value
    }
    puts $out [join $line ,]
}
close $out

foreach text $misses { puts "MISS $text" }
if {[llength $misses]} { error "check_floorplan: [llength $misses] misses in $stage" }
puts "check_floorplan: $stage meets the targets of tree_verifier_v2"

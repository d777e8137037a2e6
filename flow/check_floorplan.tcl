# Floorplan and scan targets of the stage that STAGE names

source [file join [file dirname [info script]] settings.tcl]

set stage $::env(STAGE)
load_libraries
read_db $stage_dir/$stage.odb
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses {}
proc miss {text} { lappend ::misses $text }
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# The core is the die less its margin. The rows no longer give it, since
# the taps cut them round the macros.
set die [$block getDieArea]
set margin [expr {round($core_margin * $dbu)}]
set core_left [expr {[$die xMin] + $margin}]
set core_bottom [expr {[$die yMin] + $margin}]
set core_right [expr {[$die xMax] - $margin}]
set core_top [expr {[$die yMax] - $margin}]
set core_width [um [expr {$core_right - $core_left}]]
set core_height [um [expr {$core_top - $core_bottom}]]

# Outline
# The outline holds the synthesized cells, at scan size, and the macros at
# 53%. Layout then adds port, repair and scan buffers, which may take the
# figure up by a few points but never below the target.
if {$utilization != 0.53} { miss "settings: utilization is $utilization, not 0.53" }
if {$aspect_ratio != 1.3} { miss "settings: aspect ratio is $aspect_ratio, not 1.3" }
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set filled [expr {$used / ($core_width * $core_height)}]
puts [format "Outline: core %.2f x %.2f um, aspect %.3f, utilization %.1f%%" \
          $core_width $core_height [expr {$core_width / $core_height}] [expr {100 * $filled}]]
if {abs($core_width / $core_height - 1.3) > 0.01} { miss [format "outline: aspect %.3f, not 1.3" [expr {$core_width / $core_height}]] }
if {$filled < 0.525 || $filled > 0.62} { miss [format "outline: utilization %.1f%% lies outside 52.5%% to 62%%" [expr {100 * $filled}]] }

# Macros
# Upper halves sit in the north row and lower halves in the south row, even
# ways mirrored, each pair facing across its channel and the west pair flush
# with the west edge. Tag and walk table macros lie in the band.
set tolerance [expr {round(0.1 * $dbu)}]
set band_low $core_top
set band_high $core_bottom
set data_boxes [dict create]
foreach macro [data_macros] {
    lassign $macro cell way half
    set name [get_full_name $cell]
    set inst [sta::sta_to_db_inst $cell]
    set box [$inst getBBox]
    set want [expr {$way % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $want} { miss "macros: $name is [$inst getOrient], not $want" }
    if {$half && abs([$box yMax] - $core_top) > $tolerance} { miss "macros: $name is not flush with the north edge" }
    if {!$half && abs([$box yMin] - $core_bottom) > $tolerance} { miss "macros: $name is not flush with the south edge" }
    if {$way == 0 && abs([$box xMin] - $core_left) > $tolerance} { miss "macros: $name is not flush with the west edge" }
    if {$half} {
        set band_low [expr {min($band_low, [$box yMin])}]
    } else {
        set band_high [expr {max($band_high, [$box yMax])}]
    }
    dict set data_boxes $way,$half [list [$box xMin] [$box xMax]]
}
foreach half {0 1} {
    foreach pair {{0 1} {2 3}} {
        lassign $pair west east
        if {![dict exists $data_boxes $west,$half] || ![dict exists $data_boxes $east,$half]} continue
        set channel [um [expr {[lindex [dict get $data_boxes $east,$half] 0] - [lindex [dict get $data_boxes $west,$half] 1]}]]
        if {abs($channel - $data_channel) > 0.1} { miss [format "macros: channel of ways %d and %d, half %d, is %.2f um" $west $east $half $channel] }
    }
}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram7_64x28 || ref_name == fakeregfile_32x46" *] {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    if {[$box yMin] < $band_high || [$box yMax] > $band_low} { miss "macros: [get_full_name $cell] lies outside the band" }
}

# Keep-outs
# No row, and no placed cell but a tap, comes within the halo of a macro.
set halo [expr {round($macro_halo * $dbu) - $tolerance}]
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_outs [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc overlaps {box keep_out} {
    lassign $keep_out name x1 y1 x2 y2
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}
foreach keep_out $keep_outs {
    set rows 0
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $keep_out]} { incr rows }
    }
    if {$rows} { miss "keep-out: $rows rows enter the halo of [lindex $keep_out 0]" }
}
set legal [string match 6_* $stage]
if {$legal} {
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        foreach keep_out $keep_outs {
            if {[overlaps [$inst getBBox] $keep_out]} { incr intruders; break }
        }
    }
    if {$intruders} { miss "keep-out: $intruders cells lie within a macro halo" }
}

# Pins by edge
# fill_data[511:256] use the north half of the west edge and [255:0] the
# south half. The fetch pins lie in the gap between the north pairs, the
# core clock and reset in the gap between the south pairs, and the other
# south pins east of the south row.
set middle [expr {($core_bottom + $core_top) / 2}]
set gaps {}
foreach half {0 1} {
    if {[dict exists $data_boxes 1,$half] && [dict exists $data_boxes 2,$half]} {
        dict set gaps $half [list [lindex [dict get $data_boxes 1,$half] 1] [lindex [dict get $data_boxes 2,$half] 0]]
    }
}
set row_east [expr {[dict exists $data_boxes 3,0] ? [lindex [dict get $data_boxes 3,0] 1] : $core_right}]
proc between {value range} {
    lassign $range low high
    expr {$value >= $low && $value <= $high}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} { miss "pins: $name is not placed"; continue }
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set die [$block getDieArea]
    set side [expr {$x <= [$die xMin] + $tolerance ? "west" : $x >= [$die xMax] - $tolerance ? "east" : \
                    $y <= [$die yMin] + $tolerance ? "south" : $y >= [$die yMax] - $tolerance ? "north" : "inside"}]
    switch -glob $name {
        lookup_* - fill_* { set want west }
        response_* { set want east }
        fetch_* { set want north }
        default { set want south }
    }
    if {$side ne $want} { miss "pins: $name is on the $side edge, not $want" }
    switch -glob $name {
        fetch_* {
            if {[dict exists $gaps 1] && ![between $x [dict get $gaps 1]]} { miss "pins: $name lies outside the gap between the north pairs" }
        }
        clk_core - rst_core_n {
            if {[dict exists $gaps 0] && ![between $x [dict get $gaps 0]]} { miss "pins: $name lies outside the gap between the south pairs" }
        }
        ahb_* - scan_* - clk_fabric - rst_fabric_n {
            if {$x < $row_east} { miss "pins: $name lies west of the south row's east end" }
        }
    }
    if {[scan [string map {\\ ""} $name] {fill_data[%d]} bit] == 1} {
        if {$bit >= 256 && $y < $middle} { miss "pins: $name lies in the south half" }
        if {$bit < 256 && $y > $middle} { miss "pins: $name lies in the north half" }
    }
    if {[scan $layer M%d level] != 1 || $level > 7} { miss "pins: $name is on $layer, above M7" }
}

# Routing layers
if {$signal_layers ne "M1-M7"} { miss "settings: signal layers are $signal_layers, not M1-M7" }
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach shape [[$net getWire] getShapes] {
        if {[$shape isVia]} continue
        if {[scan [[$shape getTechLayer] getName] M%d level] == 1 && $level > 7} {
            miss "routing: [$net getName] has wire on M$level"
            break
        }
    }
}

# Scan chains
# Each chain is traced from its scan_in port to its scan_out port through
# buffers and inverters, one scan input a stage.
proc next_scan_inputs {net} {
    set found {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[[$iterm getMTerm] getName] eq "SI"} { lappend found $inst }
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
    }
    return $found
}
proc reaches_port {net port} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
    }
    return 0
}
set chained 0
set chained_flops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { miss "scan: scan_in\[$chain\] is missing"; continue }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    while 1 {
        set next [next_scan_inputs $net]
        if {[llength $next] > 1} { miss "scan: chain $chain forks after $length flops"; break }
        if {![llength $next]} break
        set last [lindex $next 0]
        if {[dict exists $chained_flops [$last getId]]} { miss "scan: chain $chain runs into a flop twice"; break }
        dict set chained_flops [$last getId] $chain
        incr length
        set name [string map {\\ ""} [$last getName]]
        foreach clock [lmap c [get_property [get_pins -quiet "$name/CLK"] clocks] {get_name $c}] {
            if {$clock ni $clocks} { lappend clocks $clock }
        }
        set net [[$last findITerm QN] getNet]
    }
    set want [expr {$chain == $fabric_chain ? "clk_fabric" : "clk_core"}]
    if {$clocks ne $want} { miss "scan: chain $chain is clocked by {$clocks}, not $want" }
    if {$last eq "" || ![reaches_port $net "scan_out\[$chain\]"]} { miss "scan: chain $chain does not end at scan_out\[$chain\]" }
    if {$last ne "" && [string match *sync_stage1* [$last getName]]} { miss "scan: chain $chain ends on [$last getName]" }
    puts [format "Chain %2d: %5d flops on %s" $chain $length $clocks]
    incr chained $length
}
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr flops }
    if {[string match DFF* $master]} { miss "scan: [$inst getName] is no scan flop" }
}
if {$chained != $flops} { miss "scan: the chains hold $chained of $flops scan flops" }

foreach text $misses { puts "MISS $text" }
if {[llength $misses]} { error "check_floorplan: [llength $misses] misses in $stage" }
puts "check_floorplan: $stage meets the floorplan and scan targets"

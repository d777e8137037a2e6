# ECO 1, layout: the configuration lock placed and routed on release 1.0

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source [file join $repo_dir flow corners.tcl]

set ::clock_tree_built 1
load_stage_corners base
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report_dir $stage_dir/reports/eco1
file mkdir $report_dir

# Base state
# Every instance of release 1.0 keeps its place, master and status. The
# patch's nets are routed again, with any net that repair or placement
# changes later.
set base_status {}
foreach inst [$block getInsts] {
    dict set base_status [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    lsort $pins
}
proc signatures {} {
    set result {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set result [$net getName] [net_signature $net]
    }
    return $result
}
global_route -start_incremental

# Patch
source [file join [file dirname [info script]] eco1_patch.tcl]
set patch_signatures [signatures]

# Window
# Fill is taken out only in a small window beside the control registers,
# so every other instance of release 1.0 stays where it is. The window is
# centred on the patch's anchor cells (centre_x, centre_y) and moved
# outward in steps of its own size until the fill that lies wholly inside it
# leaves gaps for the new cells and a reserve for repair.
set window_width [expr {round(5.4 * $dbu)}]
set window_rows 8
set repair_reserve {0.378 0.378}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set window_height [expr {$window_rows * $row_height}]
set widths [lsort -real -decreasing [concat [lmap cell $added_cells {expr {[[$cell getMaster] getWidth] / double($dbu)}}] $repair_reserve]]

proc fill_in_box {x0 y0 x1 y1} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} { lappend found $inst }
    }
    return $found
}
# Runs of abutting fill in each row, in um, packed first-fit by decreasing width
proc fits {fill widths} {
    set rows {}
    foreach inst $fill {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set gaps {}
    dict for {y spans} $rows {
        set spans [lsort -integer -index 0 $spans]
        lassign [lindex $spans 0] start end
        foreach span [lrange $spans 1 end] {
            lassign $span x0 x1
            if {$x0 == $end} { set end $x1; continue }
            lappend gaps [expr {($end - $start) / double($::dbu)}]
            lassign $span start end
        }
        lappend gaps [expr {($end - $start) / double($::dbu)}]
    }
    foreach width $widths {
        set placed 0
        for {set index 0} {$index < [llength $gaps]} {incr index} {
            if {[lindex $gaps $index] + 1e-6 >= $width} {
                lset gaps $index [expr {[lindex $gaps $index] - $width}]
                set placed 1
                break
            }
        }
        if {!$placed} { return 0 }
    }
    return 1
}
set core [$block getCoreArea]
set window ""
foreach step {{0 0} {1 0} {-1 0} {0 1} {0 -1} {1 1} {-1 1} {1 -1} {-1 -1} {2 0} {-2 0} {0 2} {0 -2}} {
    lassign $step step_x step_y
    set x0 [expr {$centre_x - $window_width / 2 + $step_x * $window_width}]
    set y0 [expr {[$core yMin] + (($centre_y - [$core yMin]) / $row_height - $window_rows / 2 + $step_y * $window_rows) * $row_height}]
    set x1 [expr {$x0 + $window_width}]
    set y1 [expr {$y0 + $window_height}]
    set fill [fill_in_box $x0 $y0 $x1 $y1]
    if {[fits $fill $widths]} {
        set window [list $x0 $y0 $x1 $y1]
        break
    }
}
if {$window eq ""} { error "eco1: no window beside the control registers holds the new cells" }
lassign $window x0 y0 x1 y1
set out [open $report_dir/window.txt w]
puts $out [format "window %.3f %.3f %.3f %.3f um" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
set removed_fill {}
foreach inst $fill {
    puts $out "fill_removed [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
    dict set removed_fill [$inst getName] 1
    odb::dbInst_destroy $inst
}
close $out
puts [format "eco1: window at (%.2f, %.2f) um, %d fill cells removed" \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [llength $fill]]

# Placement
# Every instance of release 1.0 is locked while the new cells are
# legalized, so only they move. The window is the only free space left.
set legal_places {}
proc legalize_new_cells {} {
    global block base_status legal_places x0 y0 x1 y1
    set locked {}
    set fresh {}
    foreach inst [$block getInsts] {
        if {[dict exists $base_status [$inst getName]] || [dict exists $legal_places [$inst getName]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } elseif {![$inst isPlaced] || [$inst getPlacementStatus] eq "PLACED"} {
            $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            $inst setPlacementStatus PLACED
            lappend fresh $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach inst $fresh {
        set box [$inst getBBox]
        if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
            error "eco1: [$inst getName] was legalized outside the window"
        }
        dict set legal_places [$inst getName] [list PLACED [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [llength $fresh]
}
legalize_new_cells
check_placement -verbose

# Repair
# Only the patch's cells and nets may change: every other instance and net
# is set dont_touch for the repair and released after it. The margins are
# those of release 1.0's timing ECO.
proc repair_patch {hold_margin} {
    global block base_status patch_nets
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $base_status [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $patch_nets [$net getName]] || [$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    set before [llength [$block getInsts]]
    set masters [lmap inst [$block getInsts] {[$inst getMaster] getName}]
    repair_design
    repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $::dont_use_cells
    foreach object $held { $object setDoNotTouch 0 }

    # The resizer legalizes its buffers among their neighbours, fill and
    # cells of release 1.0 included, whatever dont_touch says. Those and the
    # patch's legalized cells go back to their places, and the new buffers go
    # to the window.
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $base_status $name]} {
            lassign [dict get $base_status $name] status master location orient
        } elseif {[dict exists $::legal_places $name]} {
            lassign [dict get $::legal_places $name] status master location orient
        } else {
            continue
        }
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation {*}$location
            incr restored
        }
    }
    puts "eco1: $restored placed cells put back after repair"
    set acted [expr {[llength [$block getInsts]] != $before || [lmap inst [$block getInsts] {[$inst getMaster] getName}] ne $masters}]
    return $acted
}
set patch_nets {}
foreach entry [split [string trim [exec grep {^net_} $report_dir/patch.txt]] "\n"] {
    dict set patch_nets [lindex $entry 1] 1
}
estimate_parasitics -placement
set repaired [repair_patch 4.0]
if {$repaired} { legalize_new_cells }
puts "eco1: repair on estimated wires [expr {$repaired ? {changed cells} : {changed nothing}}]"

# Routing
# Nets whose pins changed or moved lose their wires. All others keep theirs.
proc route_changed {reference} {
    global block report_dir
    set changed {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $reference $name] || [dict get $reference $name] ne [net_signature $net]} {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            lappend changed $name
        }
    }
    puts "eco1: [llength $changed] nets to route"
    global_route -end_incremental
    detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    return $changed
}
set base_signatures $patch_signatures
foreach name [dict keys $patch_nets] { dict set base_signatures $name {} }
set routed [route_changed $base_signatures]

# Timing on extracted wires
# A second repair runs if the extracted wires show a setup miss, or a hold
# slack on the patch's pins under patch_hold_margin, which covers the
# difference between this extraction and sign-off's. Its cells are routed
# in one more round.
set patch_hold_margin 10.0
proc patch_hold_slack {} {
    set worst 1e9
    foreach cell $::added_cells {
        foreach pin [get_pins -of_objects [get_cells [$cell getName]] -filter "direction == input"] {
            set slack [get_property $pin slack_min]
            if {$slack ne "INF" && $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}
proc read_routed {} {
    global stage_dir func_sdc
    read_extracted_parasitics $stage_dir/eco1_routed.spef
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [patch_hold_slack]
    puts [format "eco1: routed, worst setup %.1f ps, worst hold on the patch %.1f ps" $setup $hold]
    return [list $setup $hold]
}
lassign [read_routed] setup hold
if {$setup < 0 || $hold < $patch_hold_margin} {
    global_route -start_incremental
    set before [signatures]
    if {[repair_patch $patch_hold_margin]} {
        legalize_new_cells
        set routed [concat $routed [route_changed $before]]
        lassign [read_routed] setup hold
    }
}

# Route check
set out [open $report_dir/routed_nets.txt w]
foreach name [lsort -unique $routed] { puts $out $name }
close $out
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
        puts "eco1: net [$net getName] has no wires"
        incr unrouted
    }
}
if {$unrouted} { error "eco1: $unrouted nets left unrouted" }

# Fill
# The window is filled again. Filler_placement fills every free site, and
# the window holds the only ones, which the check below confirms. New fill
# may take the name of fill that the window lost.
set fill_before [llength [$block getInsts]]
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
set out [open $report_dir/fill_added.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    if {[dict exists $base_status $name] && ![dict exists $removed_fill $name]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
        error "eco1: fill [$inst getName] was placed outside the window"
    }
    puts $out "fill_added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $out
check_placement -verbose

# Base cells
# Any instance of release 1.0 that moved or changed master is reported,
# and the frozen check in sign-off counts the same.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_status $name] || [dict exists $removed_fill $name]} continue
    lassign [dict get $base_status $name] status master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
        puts "eco1: base cell $name changed"
        incr moved
    }
}
if {$moved} { error "eco1: $moved cells of release 1.0 moved or changed" }

# Final database
save_stage final
write_verilog -remove_cells [list $tap_master FILLER*] $stage_dir/final.v
write_sdc $stage_dir/final.sdc
read_extracted_parasitics $stage_dir/final.spef
read_sdc $func_sdc
set_propagated_clock [all_clocks]
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/setup_slow.rpt
report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $report_dir/hold_fast.rpt
set out [open $report_dir/patch_paths.rpt w]
foreach cell $added_cells {
    foreach pin [get_pins -quiet -of_objects [get_cells [$cell getName]] -filter "direction == input"] {
        puts $out [format "%s setup %s hold %s" [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
    }
}
close $out
report_worst_slack -max -digits 1 > $report_dir/summary.rpt
report_tns -digits 1 >> $report_dir/summary.rpt
report_worst_slack -min -digits 1 >> $report_dir/summary.rpt
report_design_area >> $report_dir/summary.rpt

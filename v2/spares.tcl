# Spare cell groups of tree_verifier_v2, fixed before global placement

source [file join [file dirname [info script]] settings.tcl]

load_stage 3_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Free row space
# At this stage only the taps are placed. The channels inside the data
# macro pairs take spares too, since the fill registers reach deep into them.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
}
set rows [lsort -integer -index 0 $rows]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Group footprint
# The cells of a group abut in one row.
set masters {}
set group_width 0
foreach {role cell} $spare_cells {
    set master [$db findMaster $cell$spare_suffix]
    if {$master eq "NULL"} { error "spares: no master $cell$spare_suffix" }
    lappend masters $role $master
    incr group_width [$master getWidth]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Nearest free place for a group to a point, all in database units;
# returns {row x}, or nothing when none lies within reach
proc free_place {x y reach} {
    global rows taken group_width site_width
    set best {}
    set best_distance 1e18
    foreach row $rows {
        lassign $row row_y row_x1 row_x2 orient row_top
        set row_middle [expr {($row_y + $row_top) / 2.0}]
        if {abs($row_middle - $y) > $reach} continue
        set gaps {}
        set start $row_x1
        set used {}
        if {[dict exists $taken $row_y]} { set used [lsort -integer -index 0 [dict get $taken $row_y]] }
        foreach span $used {
            lassign $span x1 x2
            if {$x2 <= $row_x1 || $x1 >= $row_x2} continue
            lappend gaps [list $start $x1]
            set start [expr {max($start, $x2)}]
        }
        lappend gaps [list $start $row_x2]
        foreach gap $gaps {
            lassign $gap gap_x1 gap_x2
            if {$gap_x2 - $gap_x1 < $group_width} continue
            set want [expr {min(max($x - $group_width / 2.0, $gap_x1), $gap_x2 - $group_width)}]
            set left [expr {$row_x1 + $site_width * int(ceil(($want - $row_x1) / double($site_width)))}]
            if {$left + $group_width > $gap_x2} {
                set left [expr {$row_x1 + $site_width * int(floor(($want - $row_x1) / double($site_width)))}]
            }
            if {$left < $gap_x1} continue
            set distance [expr {hypot($left + $group_width / 2.0 - $x, $row_middle - $y)}]
            if {$distance <= $reach && $distance < $best_distance} {
                set best_distance $distance
                set best [list $row $left]
            }
        }
    }
    return $best
}

# Groups
set clock_net [$block findNet clk_core]
set groups {}
proc add_group {place} {
    global block db dbu masters group_width taken groups clock_net
    lassign $place row x
    lassign $row y row_x1 row_x2 orient
    set index [llength $groups]
    set ties {}
    # A net named like a cell stops the netlist readers of sign-off.
    foreach tie {tie_gates tie_flop} {
        dict set ties $tie [odb::dbNet_create $block spare_${index}_${tie}_net]
    }
    set left $x
    foreach {role master} $masters {
        set inst [odb::dbInst_create $block $master spare_${index}_$role]
        $inst setOrient $orient
        $inst setLocation $left $y
        $inst setPlacementStatus FIRM
        incr left [$master getWidth]
        if {[string match tie_* $role]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { $iterm connect [dict get $ties $role] }
            }
        } elseif {$role eq "flop"} {
            # The scan input has a tie of its own, which the stitching takes
            # for a moment, because a net marked dont_touch keeps its pins.
            foreach pin {D SE} { [$inst findITerm $pin] connect [dict get $ties tie_gates] }
            [$inst findITerm SI] connect [dict get $ties tie_flop]
            [$inst findITerm CLK] connect $clock_net
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect [dict get $ties tie_gates] }
            }
        }
        # The flop stays free, because the clock tree builder stops on a
        # flop marked dont_touch.
        if {$role ne "flop"} { $inst setDoNotTouch 1 }
    }
    # Repair would otherwise give every input a tie cell of its own.
    [dict get $ties tie_gates] setDoNotTouch 1
    dict lappend taken $y [list $x [expr {$x + $group_width}]]
    lappend groups [list $x $y [expr {$x + $group_width}] [lindex $row 4]]
}

# Staggered grid
# Points lie spare_pitch * 1.07 apart in rows 0.93 * spare_pitch apart, one
# to each spare_pitch square. A point with no free row space near it is dropped.
set spacing [expr {$spare_pitch * $dbu * sqrt(2 / sqrt(3))}]
set row_step [expr {$spacing * sqrt(3) / 2}]
set core [$block getCoreArea]
set lattice 0
for {set y [expr {[$core yMin] + $row_step / 2}]; set line 0} {$y < [$core yMax]} {set y [expr {$y + $row_step}]; incr line} {
    for {set x [expr {[$core xMin] + $spacing * ($line % 2 ? 0.75 : 0.25)}]} {$x < [$core xMax]} {set x [expr {$x + $spacing}]} {
        set place [free_place $x $y [expr {0.25 * $spare_pitch * $dbu}]]
        if {[llength $place]} {
            add_group $place
            incr lattice
        }
    }
}

# Cover
# Every fourth row is sampled each micron, south to north and west to east.
# Where a sample lies further than spare_reach from every group, less a
# micron for the places between the samples, a group goes north-east of it
# if it can, where the rest of the gap lies, or else as near to it as it can.
set reach [expr {($spare_reach - 1.0) * $dbu}]
proc covered {x y} {
    global groups reach
    foreach group $groups {
        lassign $group x1 y1 x2 y2
        set dx [expr {max(0, max($x1 - $x, $x - $x2))}]
        set dy [expr {max(0, max($y1 - $y, $y - $y2))}]
        if {hypot($dx, $dy) <= $reach} { return 1 }
    }
    return 0
}
set added 0
foreach row $rows {
    lassign $row row_y row_x1 row_x2 orient row_top
    if {(($row_y - [$core yMin]) / ($row_top - $row_y)) % 4} continue
    for {set x [expr {$row_x1 + $dbu / 2}]} {$x < $row_x2} {incr x $dbu} {
        if {[covered $x $row_y]} continue
        set place {}
        foreach {dx dy} {0.7 0.7 0 0.7 0.7 0 -0.7 0.7 0 0} {
            set place [free_place [expr {$x + $dx * $reach}] [expr {$row_y + $dy * $reach}] [expr {0.25 * $reach}]]
            if {[llength $place]} {
                lassign $place spot left
                if {hypot(max(0, $left - $x, $x - $left - $group_width), [lindex $spot 0] - $row_y) <= $reach} break
                set place {}
            }
        }
        if {![llength $place]} { set place [free_place $x $row_y $reach] }
        if {![llength $place]} {
            puts [format "spares: no room for a group within %.0f um of (%.1f, %.1f)" $spare_reach \
                      [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}]]
            continue
        }
        add_group $place
        incr added
    }
}

global_connect
set cells 0
foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} { incr cells }
}
set spare_count [expr {[llength $groups] * [llength $masters] / 2}]
set area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
}
puts [format "Spares: %d groups (%d on the grid, %d to cover), %d cells, %.2f%% of %d instances; %.0f um2 of rows, one group per %.0f um2" \
          [llength $groups] $lattice $added $spare_count [expr {100.0 * $spare_count / $cells}] $cells \
          $area [expr {$area / max(1, [llength $groups])}]]

save_stage 3_spares

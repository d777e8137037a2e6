# Constraint, macro and supply checks of the stage that STAGE names, in the
# mode that MODE names

source [file join [file dirname [info script]] settings.tcl]

set stage $::env(STAGE)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set faults {}
load_libraries
read_db $stage_dir/$stage.odb

# Constraints that match nothing
# Each object query of the SDC is run again pattern by pattern, so that a
# list with one dead name among live ones is caught too.
proc checked_query {query args} {
    set options {}
    set patterns {}
    for {set at 0} {$at < [llength $args]} {incr at} {
        set word [lindex $args $at]
        if {$word in {-filter -of_objects}} {
            lappend options $word [lindex $args [incr at]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    set found [::check_$query {*}$options {*}[expr {[llength $patterns] ? [list $patterns] : {}}]]
    foreach pattern $patterns {
        if {![llength [::check_$query -quiet {*}$options $pattern]]} {
            lappend ::faults "constraint: $query $options $pattern matches nothing"
        }
    }
    if {![llength $found]} { lappend ::faults "constraint: $query $args matches nothing" }
    return $found
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query ::check_$query
    proc $query {args} "checked_query $query {*}\$args"
}
read_sdc $repo_dir/constraints/$mode.sdc
foreach query $queries {
    rename $query {}
    rename ::check_$query $query
}
source $platform_dir/setRC.tcl

# Unconstrained endpoints, in either mode
set report [file join $stage_dir reports $stage.check_setup.$mode.rpt]
file mkdir [file dirname $report]
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set handle [open $report]
set text [string trim [read $handle]]
close $handle
if {$text ne ""} { lappend faults "timing: check_setup reports gaps (see $report)" }

# Macros
# Every macro is placed and fixed, lies inside the core on the manufacturing
# grid, and overlaps no other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "macro: $name is [$inst getPlacementStatus]" }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro: $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "macro: $name is off the manufacturing grid" }
    foreach {other x1 y1 x2 y2} $boxes {
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            lappend faults "macro: $name overlaps $other"
        }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
# Before legalization the cells stand off their rails, so only the grid
# itself is checked then.
set grid_options [expr {[string match 6_* $stage] ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options -error_file $stage_dir/reports/$stage.$net.grid.rpt} message]} {
        lappend faults "supply: $net grid is broken ($message)"
    }
}

foreach fault $faults { puts "FAULT $fault" }
if {[llength $faults]} {
    error "check_stage: [llength $faults] faults in $stage ($mode)"
}
puts "check_stage: $stage passes in $mode"

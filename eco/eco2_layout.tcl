# ECO 2, layout: the overrun bit routed in metal only on release 2.0

source [file join [file dirname [file dirname [file normalize [info script]]]] v2 settings.tcl]
source [file join $repo_dir flow corners.tcl]
source [file join $repo_dir tools eco_routing.tcl]

set ::clock_tree_built 1
load_stage_corners base
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report_dir $stage_dir/reports/eco2
file mkdir $report_dir

# Base state
set base_status {}
foreach inst [$block getInsts] {
    dict set base_status [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set_routing_layers -signal M2-M5 -clock M4-M5
global_route -start_incremental

# Patch
source [file join [file dirname [info script]] eco2_patch.tcl]

# Wires
# A net that lost a pin still has wire to it, so its wires go and it is
# routed again; its 2.0 layers must all lie at or below M5. Nets that only
# gained a pin keep their wires, and the router joins the new pin to them.
# New routes stay on M2 to M5 (clocks M4 to M5).
set rerouted {}
foreach line [split [string trim [exec grep {^net_rerouted } $report_dir/patch.txt]] "\n"] {
    set name [lindex $line 1]
    set net [$block findNet $name]
    if {[above_m5 [net_layers $net]]} { error "eco2: $name, which loses a pin, has wires above M5: [net_layers $net]" }
    odb::dbWire_destroy [$net getWire]
    lappend rerouted $name
}
set low_nets {}
foreach line [split [string trim [exec grep {^net_} $report_dir/patch.txt]] "\n"] {
    set name [lindex $line 1]
    if {[lindex $line 0] eq "net_tapped" && [above_m5 [net_layers [$block findNet $name]]]} continue
    lappend low_nets $name
}
eco_hold_layers [get_nets $low_nets] M2-M5
global_route -end_incremental

# Hold before routing
# The new cells' inputs, both scan links and every path through a tapped or
# rerouted net are timed at the fast corner on estimated wires, and each
# must hold by hold_margin.
set hold_margin 10.0
estimate_parasitics -placement
set patch_pins {}
foreach name [dict keys $used_cells] {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[get_full_name $pin] ne "$name/CLK"} { lappend patch_pins $pin }
    }
}
lappend patch_pins [get_pins [$read_inverter getName]/A] [get_pins [$chain_next getName]/SI]
set out [open $report_dir/hold_before_route.txt w]
set worst 1e9
foreach pin $patch_pins {
    set slack [get_property $pin slack_min]
    puts $out [format "pin %s hold %s setup %s" [get_full_name $pin] $slack [get_property $pin slack_max]]
    if {$slack ne "INF" && $slack < $worst} { set worst $slack }
}
set touched [concat $rerouted [lmap line [split [string trim [exec grep {^net_tapped } $report_dir/patch.txt]] "\n"] {lindex $line 1}]]
foreach name $touched {
    set path [find_timing_paths -through [get_nets $name] -path_delay min -corner fast]
    if {[llength $path] == 0} continue
    set slack [get_property [lindex $path 0] slack]
    puts $out [format "net %s hold %.1f to %s" $name $slack [get_full_name [get_property [lindex $path 0] endpoint]]]
    if {$slack < $worst} { set worst $slack }
}
close $out
puts [format "eco2: worst hold before routing %.1f ps on the patch's pins and through its nets" $worst]
if {$worst < $hold_margin} { error [format "eco2: hold %.1f ps before routing, under the margin of %.1f ps" $worst $hold_margin] }

# Detailed route
# The layers are 2.0's, because the router routes anew every net with wire
# above its top layer; the guides of the new connections keep them on M2
# to M5, and the stage's last check holds every shape above M5 to 2.0's.
set first_nets [lsort -unique [concat $touched $rerouted]]
eco_detailed_route $report_dir/drc.rpt M2 M7 $first_nets
eco_check_wiring
set_routing_layers -signal M2-M7 -clock M4-M7

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
        puts "eco2: net [$net getName] has no wires"
        incr unrouted
    }
}
if {$unrouted} { error "eco2: $unrouted nets left unrouted" }
set out [open $report_dir/routed_nets.txt w]
foreach name [lsort -unique [concat $touched $rerouted [lmap net $added_nets {$net getName}]]] { puts $out $name }
close $out

# Base cells
# Every instance of release 2.0, fill and spares included, keeps its
# master, place and orientation.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_status $name]} {
        puts "eco2: new instance $name"
        incr changed
        continue
    }
    lassign [dict get $base_status $name] status master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
        puts "eco2: base cell $name changed"
        incr changed
    }
}
if {$changed || [llength [$block getInsts]] != [dict size $base_status]} {
    error "eco2: $changed cells of release 2.0 moved, changed or added"
}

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
foreach pin $patch_pins {
    set pin [get_pins [get_full_name $pin]]
    puts $out [format "%s setup %s hold %s" [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $out
report_worst_slack -max -digits 1 > $report_dir/summary.rpt
report_tns -digits 1 >> $report_dir/summary.rpt
report_worst_slack -min -digits 1 >> $report_dir/summary.rpt
report_design_area >> $report_dir/summary.rpt

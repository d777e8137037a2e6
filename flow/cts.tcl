# Clock trees of tree_verifier, with timing repair at SS and FF

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_stage_corners 6_detail_place
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $stage_dir/reports/7_cts
file mkdir $report_dir

# Engine regions
# The regions only served global placement. Left in, they keep every clock
# and repair buffer out of the engines, whose leaf buffers then sat up to
# 85 um from their registers with 200 ps of clock slew.
foreach group [$block getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# Macro clock pins
# The tree builder would give the macros a tree of their own. We take their
# clock pins off clk_core here and tap them from the register tree below.
proc macro_pin {iterm} {
    sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [macro_pin $iterm]
        if {$pin eq "" || ![get_property $pin is_clock]} continue
        if {[[$iterm getNet] getName] ne "clk_core"} { error "[get_full_name $pin] is not on clk_core" }
        lappend macro_clock_pins $iterm
        $iterm disconnect
    }
}

# Trees
# Clock wires go on M5, whose resistance is about a third of the
# platform's clock wire estimate.
set_wire_rc -clock -layer M5
set cts_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_size 16 -sink_clustering_max_diameter 20 {*}$cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Macro clock taps
# Each macro gets a buffer beside its clock pin, fed from the point of the
# clk_core tree whose arrival at SS, with that buffer, comes closest to
# macro_lead ahead of the mean register arrival. The offset meets the
# fakeram hold of 50 ps at FF without delay cells on its 2,360 inputs.
set macro_lead 50.0
proc register_arrivals {clock field} {
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} continue
        lappend found [get_property $pin $field]
    }
    return $found
}
set arrivals [register_arrivals clk_core arrival_max_rise]
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $macro_lead}]

# Every buffer output of the ungated clk_core tree is a candidate.
set tree_points {}
set nets [list [$block findNet clk_core]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        lappend tree_points [list $output [get_property [sta::find_pin [$inst getName]/Y] arrival_max_rise]]
        lappend nets [$output getNet]
    }
}

# Sources are ranked by their arrival with a guessed tap delay and by
# distance, and the best 16 are then tried and timed one by one. A tap's
# wire loads its source, so each source feeds one tap at most and lies
# within tap_reach of it. Seven taps on one upper net of the tree once
# slowed half the registers by 40 ps, and the register skew rose to 89 ps.
set tap_reach 100.0
set used_sources {}
proc ranked_sources {x y} {
    global tree_points target dbu tap_reach used_sources
    set ranked {}
    foreach point $tree_points {
        lassign $point output arrival
        if {[dict exists $used_sources [$output getNet]]} continue
        lassign [[$output getInst] getLocation] px py
        set distance [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
        if {$distance > $tap_reach} continue
        lappend ranked [list [expr {abs($arrival + 40.0 + 0.3 * $distance - $target)}] $output]
    }
    if {![llength $ranked]} { error "cts: no free tree point within $tap_reach um of ($x, $y)" }
    lmap entry [lrange [lsort -real -index 0 $ranked] 0 15] {lindex $entry 1}
}

set taps {}
foreach iterm $macro_clock_pins {
    set inst [$iterm getInst]
    if {[dict exists $taps [$inst getName]]} {
        $iterm connect [[dict get $taps [$inst getName]] getNet]
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set name [string map {. _} [$inst getName]]_clock_tap
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block ${name}_net]
    $tap_net setSigType CLOCK
    [$buffer findITerm A] connect [[lindex [ranked_sources $x $y] 0] getNet]
    [$buffer findITerm Y] connect $tap_net
    $iterm connect $tap_net
    dict set taps [$inst getName] [$buffer findITerm Y]
}
global_connect
detailed_placement

set tap_pins {}
foreach iterm $macro_clock_pins { dict set tap_pins [[$iterm getInst] getName] $iterm }
dict for {macro output} $taps {
    set buffer [$output getInst]
    set input [$buffer findITerm A]
    set iterm [dict get $tap_pins $macro]
    lassign [$buffer getLocation] x y
    set best ""
    set best_error 1e30
    foreach source [ranked_sources $x $y] {
        $input disconnect
        $input connect [$source getNet]
        estimate_parasitics -placement
        set error [expr {abs([get_property [macro_pin $iterm] arrival_max_rise] - $target)}]
        if {$error < $best_error} {
            set best_error $error
            set best $source
        }
    }
    $input disconnect
    $input connect [$best getNet]
    dict set used_sources [$best getNet] $macro
    $buffer setDoNotTouch 1
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan chains in the order of the tree (see scan_order.tcl)
source [file join [file dirname [info script]] scan_order.tcl]
restitch_scan_chains
estimate_parasitics -placement

# Setup and hold repair
# Hold is repaired at FF and setup at SS in one pass over both corners. The
# margin covers what routing and extraction add to the placement estimates.
repair_design
repair_timing -setup -setup_margin 10
report_checks -corner fast -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
    -format end > $report_dir/hold_before_repair.rpt
# The hold delay cells (HB*xp67) are barred with the other weak cells, but
# each buys three to four times the delay of a small buffer at FF, so hold
# repair may use them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 3 -max_buffer_percent 10
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_clock_skew -setup -corner slow -digits 1 > $report_dir/clock_skew.rpt
report_clock_skew -hold -corner fast -digits 1 >> $report_dir/clock_skew.rpt
report_clock_latency -corner slow -digits 1 > $report_dir/clock_latency.rpt
report_clock_latency -corner fast -digits 1 >> $report_dir/clock_latency.rpt
set out [open $report_dir/macro_clocks.rpt w]
foreach corner {slow fast} {
    set field [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
    set registers [register_arrivals clk_core $field]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts $out [format "%s registers mean %.1f min %.1f max %.1f" $corner $mean \
                   [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
    foreach iterm $macro_clock_pins {
        set pin [macro_pin $iterm]
        puts $out [format "%s %s arrival %.1f lead %.1f" $corner [get_full_name $pin] \
                       [get_property $pin $field] [expr {$mean - [get_property $pin $field]}]]
    }
}
close $out
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/setup_slow.rpt
report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $report_dir/hold_fast.rpt
report_worst_slack -max -digits 1 > $report_dir/summary.rpt
report_tns -digits 1 >> $report_dir/summary.rpt
report_worst_slack -min -digits 1 >> $report_dir/summary.rpt

save_stage 7_cts

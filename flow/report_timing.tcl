# Timing and size of the placed design, at SS for setup and at FF for hold

source [file join [file dirname [info script]] settings.tcl]

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set report_dir $stage_dir/reports/$mode
file mkdir $report_dir

# Corners
define_corners slow fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty -corner fast [glob $lib_dir/asap7sc7p5t_${family}_${vt}_FF_nldm_*.lib*]
    }
}
foreach master $macro_masters {
    read_liberty -corner slow $lib_dir/$master.lib
    read_liberty -corner fast $lib_dir/$master.lib
}
read_db $stage_dir/6_detail_place.odb
read_sdc $repo_dir/constraints/$mode.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Setup at SS
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/setup.rpt
report_wns -digits 1 > $report_dir/summary.rpt
report_tns -digits 1 >> $report_dir/summary.rpt
report_worst_slack -max -digits 1 >> $report_dir/summary.rpt

proc hold_failures {file} {
    report_checks -corner fast -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 \
        -format end > $file
    set handle [open $file]
    set failing [llength [lsearch -all [split [read $handle] "\n"] *VIOLATED*]]
    close $handle
    return $failing
}

# Hold at FF in shift
# Scan inputs hang straight on the previous flop, so these are the paths that
# hold repair after the clock tree has most to do on.
if {$mode eq "shift"} {
    report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $report_dir/hold_ff.rpt
    set failing [hold_failures $report_dir/hold_ff_failing.rpt]
    set out [open $report_dir/summary.rpt a]
    puts $out [format "hold_ff worst %.1f failing_endpoints %d" [expr {1e12 * [sta::worst_slack_cmd min]}] $failing]
    close $out
    exit
}

# Ports by edge
set edges [dict create \
    west_in   [list -from [get_ports {lookup_valid lookup_data[*] fill_valid fill_data[*] fill_tag[*]}]] \
    west_out  [list -to [get_ports {lookup_ready fill_ready}]] \
    east_in   [list -from [get_ports response_ready]] \
    east_out  [list -to [get_ports {response_valid response_data[*]}]] \
    north_in  [list -from [get_ports fetch_ready]] \
    north_out [list -to [get_ports {fetch_valid fetch_data[*]}]] \
    ahb_in    [list -from [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]] \
    ahb_out   [list -to [get_ports {ahb_rdata[*] ahb_readyout ahb_resp}]]]
set out [open $report_dir/summary.rpt a]
dict for {edge selection} $edges {
    set path [lindex [find_timing_paths -path_delay max -corner slow {*}$selection] 0]
    if {$path eq ""} {
        puts $out "port_$edge worst none"
    } else {
        puts $out [format "port_%s worst %.1f" $edge [expr {1e12 * [$path slack]}]]
    }
}
close $out

# Engine stage
# The round datapath runs between the engine's own registers.
set engine_registers {}
foreach cell [all_registers -cells] {
    if {[string match g_engine*.u_engine.* [get_full_name $cell]]} { lappend engine_registers $cell }
}
report_checks -corner slow -path_delay max -from $engine_registers -to $engine_registers \
    -group_path_count 5 -format full -fields {fanout cap} -digits 1 > $report_dir/engine_stage.rpt

# Hold at FF
# Before the clock tree the clocks are ideal, and all hold figures here are
# estimates. The macro clock pins are then taken 50 ps ahead of the
# registers, as the tree is to build them.
proc hold_picture {label} {
    global report_dir macro_cells
    report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $report_dir/hold_ff_$label.rpt
    report_checks -corner fast -path_delay min -to $macro_cells -group_path_count 10 -digits 1 > $report_dir/hold_ff_${label}_macro_inputs.rpt
    set failing [hold_failures $report_dir/hold_ff_${label}_failing.rpt]
    set out [open $report_dir/summary.rpt a]
    puts $out [format "hold_ff_%s worst %.1f macro_inputs %.1f failing_endpoints %d" $label \
                   [expr {1e12 * [sta::worst_slack_cmd min]}] \
                   [lindex [lsort -real [lmap pin [get_pins -of_objects $macro_cells -filter "direction == input"] {get_property $pin slack_min}]] 0] \
                   $failing]
    close $out
}
set macro_cells [get_cells -hierarchical -filter "ref_name =~ fake*"]
hold_picture ideal
set_clock_latency -50 [get_pins -of_objects $macro_cells -filter "is_clock == 1"]
hold_picture macro_early
report_checks -corner slow -path_delay max -from $macro_cells -group_path_count 5 -digits 1 > $report_dir/setup_macro_outputs.rpt
report_checks -corner slow -path_delay max -to $macro_cells -group_path_count 5 -digits 1 > $report_dir/setup_macro_inputs.rpt
set out [open $report_dir/summary.rpt a]
puts $out [format "setup_macro_early worst %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
close $out

# Cells by unit
# Synthesis names the logic that it keeps at the top like _123_, and the
# cells that layout adds (port, repair and scan enable buffers) carry names
# of their own. Neither has a unit.
set units [dict create]
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} continue
    incr placed
    set name [string map {\\ ""} [$inst getName]]
    if {[string first . $name] > 0} {
        set unit [lindex [split $name .] 0]
    } elseif {[regexp {^_\d+_$|\$_} $name]} {
        set unit (top)
    } else {
        set unit (layout)
    }
    dict incr units $unit
}
set out [open $report_dir/cells_by_unit.rpt w]
puts $out [format "%-24s %8s" unit cells]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts $out [format "%-24s %8d" $unit $count]
}
puts $out [format "%-24s %8d" placed_cells $placed]
close $out

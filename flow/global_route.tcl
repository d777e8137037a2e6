# Global routing of tree_verifier, with timing repair on the routes

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_stage_corners 7_cts
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set report_dir $stage_dir/reports/8_global_route
file mkdir $report_dir

# Layers
# Signals stay on M2 to M7 and clocks on M4 to M7. M1 holds the cell pins
# and the follow-pin rails, and M8 and M9 carry only the supply.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -guide_file $stage_dir/8_global_route.guide \
    -congestion_report_file $report_dir/congestion.rpt -verbose

# Repair on the routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report_dir/before_repair.rpt
report_tns -digits 1 >> $report_dir/before_repair.rpt
report_worst_slack -min -digits 1 >> $report_dir/before_repair.rpt

# A hold margin just under zero keeps the repair from padding the thousands
# of endpoints that meet hold narrowly (2,755 buffers at 0 ps). The ECO
# repairs hold again on extracted wires.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin -0.5 -max_buffer_percent 5
set_dont_use $dont_use_cells
detailed_placement
global_route -end_incremental -guide_file $stage_dir/8_global_route.guide \
    -congestion_report_file $report_dir/congestion_after_repair.rpt

# Antennas
# The ASAP7 technology LEF states no antenna rules, so the check finds
# nothing today. It stays in, so that a LEF with rules is caught.
check_antennas -report_file $report_dir/antenna.rpt

# Reports
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/setup_slow.rpt
report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $report_dir/hold_fast.rpt
report_worst_slack -max -digits 1 > $report_dir/summary.rpt
report_tns -digits 1 >> $report_dir/summary.rpt
report_worst_slack -min -digits 1 >> $report_dir/summary.rpt
report_clock_skew -setup -corner slow -digits 1 > $report_dir/clock_skew.rpt
report_clock_skew -hold -corner fast -digits 1 >> $report_dir/clock_skew.rpt
report_design_area >> $report_dir/summary.rpt

save_stage 8_global_route

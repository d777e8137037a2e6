# Detailed routing of tree_verifier

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_stage_corners 8_global_route
set_propagated_clock [all_clocks]
set report_dir $stage_dir/reports/9_detail_route
file mkdir $report_dir

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

check_antennas -report_file $report_dir/antenna.rpt

save_stage 9_detail_route

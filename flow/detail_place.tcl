# Detailed placement of tree_verifier

source [file join [file dirname [info script]] settings.tcl]

load_stage 5_scan_stitch
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Setup repair
# The clocks are still ideal, so this repairs logic and wire only. Hold
# waits for the clock tree. A second round on the legal placement takes
# back what legalizing the first one cost (about 75 ps on the engine stage).
estimate_parasitics -placement
repair_timing -setup
detailed_placement

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 6_detail_place
write_verilog -remove_cells $tap_master $stage_dir/6_detail_place.v

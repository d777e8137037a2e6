# Global placement of tree_verifier

source [file join [file dirname [info script]] settings.tcl]

load_stage 3_scan
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

global_placement -timing_driven -routability_driven -density $place_density

save_stage 4_global_place

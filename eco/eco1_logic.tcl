# ECO 1, logic: the configuration lock on the final database of release 1.0

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set base_dir $::env(BASE_DIR)
set report_dir $stage_dir/reports/eco1
file mkdir $report_dir
load_libraries
read_db $base_dir/final.odb
set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] eco1_patch.tcl]

write_db $stage_dir/eco1_logic.odb
write_verilog -remove_cells [list $tap_master FILLER*] $stage_dir/eco1_logic.v

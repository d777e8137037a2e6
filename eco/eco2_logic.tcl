# ECO 2, logic: the overrun bit on the final database of release 2.0

source [file join [file dirname [file dirname [file normalize [info script]]]] v2 settings.tcl]

set base_dir $::env(BASE_DIR)
set report_dir $stage_dir/reports/eco2
file mkdir $report_dir
load_libraries
read_db $base_dir/final.odb
set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] eco2_patch.tcl]

write_db $stage_dir/eco2_logic.odb
write_verilog -remove_cells [list $tap_master FILLER*] $stage_dir/eco2_logic.v

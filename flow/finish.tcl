# Fill, final database and netlist of tree_verifier

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_stage_corners 10_eco
set_propagated_clock [all_clocks]
set report_dir $stage_dir/reports/final
file mkdir $report_dir

# Fill
# Filler cells only, because decap cells placed after routing can break
# the spacing to wires that already pass over their rows.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# The router's own patches are lost in extraction, so the database, DEF
# and netlist are written first.
save_stage final
write_verilog -remove_cells [list $tap_master FILLER*] $stage_dir/final.v
write_sdc $stage_dir/final.sdc

# Timing on extracted wires
read_extracted_parasitics $stage_dir/final.spef
read_sdc $func_sdc
set_propagated_clock [all_clocks]
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/setup_slow.rpt
report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $report_dir/hold_fast.rpt
report_worst_slack -max -digits 1 > $report_dir/summary.rpt
report_tns -digits 1 >> $report_dir/summary.rpt
report_worst_slack -min -digits 1 >> $report_dir/summary.rpt
report_design_area >> $report_dir/summary.rpt
set placed 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master]} continue
    incr placed
    if {[string match HB* $master] || [string match BUF* $master]} { incr buffers }
}
set out [open $report_dir/summary.rpt a]
puts $out "placed_cells $placed buffers_and_delay_cells $buffers"
close $out
report_clock_skew -setup -corner slow -digits 1 > $report_dir/clock_skew.rpt
report_clock_skew -hold -corner fast -digits 1 >> $report_dir/clock_skew.rpt

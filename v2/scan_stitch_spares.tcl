# Scan stitching of tree_verifier_v2: the shared stitching, with the spare flops taken out again
#
# The shared script chains every scan flop on clk_core by location, and the
# spare flops are scan flops on clk_core. Each one is cut out of its chain
# here: its successor takes its scan input, and it goes back to its tie.

source [file join [file dirname [info script]] scan_stitch.tcl]

set removed 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_flop$} [$inst getName]]} continue
    set scan_input [$inst findITerm SI]
    set tie [[[$block findInst [string map {_flop _tie_flop} [$inst getName]]] findITerm L] getNet]
    set previous [$scan_input getNet]
    if {$previous eq $tie} continue
    set output [$inst findITerm QN]
    set next [$output getNet]
    $output disconnect
    if {$next ne "NULL"} {
        foreach iterm [$next getITerms] {
            $iterm disconnect
            $iterm connect $previous
        }
        foreach bterm [$next getBTerms] {
            $bterm disconnect
            $bterm connect $previous
        }
        odb::dbNet_destroy $next
    }
    $scan_input disconnect
    $scan_input connect $tie
    incr removed
}
puts "Spare flops taken out of the chains: $removed"

save_stage 5_scan_stitch
write_verilog -remove_cells $tap_master $stage_dir/5_scan_stitch.v

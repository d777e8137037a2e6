# Timing ECO of tree_verifier on the routed database

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_stage_corners 9_detail_route
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set report_dir $stage_dir/reports/10_eco
file mkdir $report_dir

# Extracted wires
# The SDC is read again on them, so that the port reference follows the
# routed tree as it will at sign-off.
read_extracted_parasitics $stage_dir/9_detail_route.spef
read_sdc $func_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1 > $report_dir/before.rpt
report_tns -digits 1 >> $report_dir/before.rpt
report_worst_slack -min -digits 1 >> $report_dir/before.rpt
report_checks -corner fast -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
    -format end > $report_dir/hold_before.rpt

# Net signatures
# A net whose pins change or move loses its wires, so the router builds it
# again. All others keep theirs.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    lsort $pins
}
set signatures {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set signatures [$net getName] [net_signature $net]
}

# Port register clocks
# Sign-off holds each register on a port path to within 5% of the period of
# the mean clock arrival, taken midway between early and late, at every
# corner. A port register of clk_core whose clock comes more than
# port_clock_window from the mean at SS takes its clock from the nearest
# leaf clock net under the same clock port or gate whose registers lie
# within a quarter of that window. This runs on the extracted wires, before
# the incremental router takes them over, and leaves clock gates alone.
set port_clock_window 40.0
proc clock_midway {register} {
    set clock_pin [get_pins -quiet -of_objects $register -filter "is_clock == 1"]
    if {[llength $clock_pin] != 1} { return "" }
    with_output_to_variable text {report_arrival -scene slow -digits 3 $clock_pin}
    if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}
set mean_arrival [mean_clock_arrival clk_core slow]
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    dict set port_registers [get_full_name [$pin instance]] [$pin instance]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} { dict set port_registers [get_full_name [$pin instance]] [$pin instance] }
}
# The net above a clock net's buffers: a clock port or a clock gate output
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [$net getName] }
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]]} { return [$net getName] }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}
set late_registers {}
dict for {name register} $port_registers {
    if {[get_property $register is_macro]} continue
    set gate 0
    foreach pin [get_pins -of_objects $register -filter "direction == output"] {
        if {[sta::is_clock $pin]} { set gate 1 }
    }
    if {$gate} continue
    set midway [clock_midway $register]
    if {$midway ne "" && abs($midway - $mean_arrival) > $port_clock_window} {
        dict set late_registers $name [list $register $midway]
    }
}
set moved 0
dict for {name entry} $late_registers {
    lassign $entry register midway
    set inst [sta::sta_to_db_inst $register]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    lassign [$inst getLocation] x y
    set root [clock_root [$clock_pin getNet]]
    set best ""
    set best_distance 1e18
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || $net eq [$clock_pin getNet]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance >= $best_distance || [clock_root $net] ne $root} continue
        set sink ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} { set sink [$iterm getInst]; break }
        }
        if {$sink eq ""} continue
        set sink_midway [clock_midway [sta::find_instance [$sink getName]]]
        if {$sink_midway eq "" || abs($sink_midway - $mean_arrival) > $port_clock_window / 4} continue
        set best $net
        set best_distance $distance
    }
    if {$best eq ""} {
        puts [format "eco: %s clock %.1f ps from the mean, no leaf net to take" $name [expr {$midway - $mean_arrival}]]
        continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
    puts [format "eco: %s clock %.1f ps from the mean, now on %s" $name [expr {$midway - $mean_arrival}] [$best getName]]
}
puts "eco: $moved port registers take another leaf clock net"

# Repair
# Logic is only sized and buffered here. Rebuilt cones sent thousands of
# nets back to the router and moved the response_ready paths 5 ps the
# wrong way. The setup margin covers the gap between this extraction and
# sign-off's, about 11 ps on the paths into the data macros. The shift mode
# times both reset pins as ordinary inputs, hold included, against the same
# clock reference as here, so their hold exception is taken back first.
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
unset_path_exceptions -hold -from [get_ports {rst_core_n rst_fabric_n}]
global_route -start_incremental
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_size_down

# Late port paths
# Where a path from an input port still misses after repair, its capture
# register takes its clock one buffer later, if every path that the
# register starts can give that time. The response_ready paths need this,
# because that input passes 14 cells before its register.
set clock_delay_slack 40.0
set delayed {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    if {![[$path startpoint] is_top_level_port]} continue
    set register [[$path endpoint] instance]
    set name [get_full_name $register]
    if {[dict exists $delayed $name]} continue
    set outputs [get_pins -of_objects $register -filter "direction == output"]
    if {[tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]] < $clock_delay_slack} continue
    set inst [sta::sta_to_db_inst $register]
    set clock_pin [$inst findITerm CLK]
    set clock_net [$clock_pin getNet]
    set buffer_name [string map {. _ [ _ ] _ $ _} $name]_clock_delay
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $buffer_name]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set delayed_net [odb::dbNet_create $block ${buffer_name}_net]
    $delayed_net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $delayed_net
    $clock_pin disconnect
    $clock_pin connect $delayed_net
    $buffer setDoNotTouch 1
    dict set delayed $name $buffer_name
}
global_connect
puts "eco: [dict size $delayed] registers take a later clock"

# Scan enable tree
# The functional constraints hold scan_en at 0, so the repairs before this
# one never see the slew of its buffer tree, which sign-off times in both
# modes. The case is lifted for one design repair where that tree misses its
# slew limit, and set again.
unset_case_analysis [get_ports scan_en]
set scan_slew_violations [sta::max_slew_violation_count]
if {$scan_slew_violations > 0} { repair_design }
puts "eco: $scan_slew_violations slew violations with scan_en active, [sta::max_slew_violation_count] after repair"
set_case_analysis 0 [get_ports scan_en]


# Hold, then legalizing
# Timing here is on the extracted wires, read back through a SPEF for each
# corner, and came within 3 ps of sign-off's hold at FF on the fill and
# lookup inputs, hence the 4 ps margin. Cells of the routed design are
# locked while the new and resized ones are legalized, so only those move.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 4 -max_buffer_percent 3
set_dont_use $dont_use_cells

# Reset synchronizer inputs
# In shift the port reference is the mean over the ungated registers only,
# and the reset synchronizers' clock came 35 ps after it at FF, so their
# input hold missed by 5 ps there while it met by about 25 ps here. Each
# first stage gets delay cells until it holds by reset_hold_margin here,
# which its 750 ps of setup slack easily pays for.
set reset_hold_margin 50.0
foreach port {rst_core_n rst_fabric_n} {
    foreach pin [get_pins -of_objects [get_cells -hierarchical *sync_stage1*] -filter "direction == input"] {
        if {[get_property $pin is_clock]} continue
        if {[lsearch -exact [lmap start [get_fanin -to $pin -startpoints_only -flat] {get_full_name $start}] $port] < 0} continue
        set iterm [sta::sta_to_db_pin $pin]
        for {set count 0} {$count < 4 && [get_property $pin slack_min] < $reset_hold_margin} {incr count} {
            set net [$iterm getNet]
            set name [string map {. _ [ _ ] _ $ _} [get_full_name $pin]]_hold_$count
            set cell [odb::dbInst_create $block [[ord::get_db] findMaster HB2xp67_ASAP7_75t_L] $name]
            lassign [[$iterm getInst] getLocation] x y
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            set delayed_net [odb::dbNet_create $block ${name}_net]
            [$cell findITerm A] connect $net
            [$cell findITerm Y] connect $delayed_net
            $iterm disconnect
            $iterm connect $delayed_net
        }
        puts [format "eco: %s holds by %.1f ps after %d delay cells" [get_full_name $pin] [get_property $pin slack_min] $count]
    }
}
global_connect

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set changed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr changed
    }
}
puts "eco: $changed nets to route again"
global_route -end_incremental
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

save_stage 10_eco

# Result on extracted wires
read_extracted_parasitics $stage_dir/10_eco.spef
read_sdc $func_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1 > $report_dir/after.rpt
report_tns -digits 1 >> $report_dir/after.rpt
report_worst_slack -min -digits 1 >> $report_dir/after.rpt

# Scan stitching by location, after the first global placement

source [file join [file dirname [info script]] settings.tcl]

load_stage 4_global_place
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# Flops by clock
# The clock of a flop is the one that reaches its clock pin through the
# clock gates. A flop on both clocks, or on none, stops the stage.
proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -cells -clock $clock] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}
set core_flops [scan_flops clk_core]
set fabric_flops [scan_flops clk_fabric]
set flop_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flop_count }
}
if {[llength $core_flops] + [llength $fabric_flops] != $flop_count} {
    error "scan_stitch: of $flop_count scan flops, [llength $core_flops] take clk_core and [llength $fabric_flops] clk_fabric"
}
puts "Scan flops: [llength $core_flops] on clk_core, [llength $fabric_flops] on clk_fabric"

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order of a chain
# Each chain takes one vertical strip of the core. It climbs the west half
# of its strip and comes back down the east half, so that both of its ends
# lie on the south edge with the scan pins.
proc strip_order {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    lmap item [concat $up $down] {lindex $item 0}
}

# A chain never ends on the first stage of a synchronizer, whose output
# would then reach scan_out straight from another clock domain.
proc away_from_synchronizers {chain} {
    for {set at [expr {[llength $chain] - 1}]} {$at >= 0} {incr at -1} {
        if {![string match *sync_stage1* [[lindex $chain $at] getName]]} {
            return [concat [lreplace $chain $at $at] [list [lindex $chain $at]]]
        }
    }
    error "scan_stitch: a chain holds synchronizer first stages only"
}

set core_chains [expr {$chain_count - 1}]
set by_x [lsort -integer -index 1 [lmap inst $core_flops {list $inst {*}[centre $inst]}]]
set per_chain [expr {int(ceil([llength $by_x] / double($core_chains)))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set members [lmap item [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {lindex $item 0}]
    dict set chains $chain [away_from_synchronizers [strip_order $members]]
}
dict set chains $fabric_chain [away_from_synchronizers [strip_order $fabric_flops]]

# Scan outputs
# The RTL ties scan_out low. Those drivers go, and each port then hangs on
# the output net of the last flop of its chain.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
proc drop_unloaded {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        $iterm disconnect
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        } elseif {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            lappend inputs [[lindex [$net getITerms] 0] getInst]
        }
    }
    odb::dbInst_destroy $inst
    foreach driver $inputs { drop_unloaded $driver }
}

# Stitching
# SDFH has only QN, so every stage inverts. The shift test allows for that.
dict for {chain members} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[llength $members]_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
    }
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$old ne "NULL"} {
        set drivers [lmap iterm [$old getITerms] {$iterm getInst}]
        if {![llength [$old getBTerms]] && [llength $drivers] == [llength [$old getITerms]]} {
            foreach iterm [$old getITerms] { $iterm disconnect }
            odb::dbNet_destroy $old
            foreach inst $drivers { drop_unloaded $inst }
        }
    }
    puts [format "Chain %2d: %5d flops, %s to %s" $chain [llength $members] \
              [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# Port buffers and the scan_en tree
# repair_design splits scan_en, which reaches every scan flop and clock
# gate, into a buffer tree, and fixes the other limits of slew, load and
# fanout on the way.
estimate_parasitics -placement
buffer_ports
repair_design

save_stage 5_scan_stitch
write_verilog -remove_cells $tap_master $stage_dir/5_scan_stitch.v

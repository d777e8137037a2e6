# ECO 2 netlist patch on the database of release 2.0: the error-log overrun bit
#
# Sourced by the logic and layout stages with the base database loaded, so
# both apply the same change. Needs settings.tcl, block, db and report_dir.
# No cell is added, removed, moved or resized: the logic is made of spare
# cells that 2.0 placed, taken off their tie nets.

# Objects of release 2.0
# Each net that the patch taps is found by name and checked by the cells
# around it, so a rebuilt base that differs stops here. The equivalence
# check after the logic stage proves the rest. The database keeps the DEF's
# escaped brackets in names.
proc db_name {name} { string map {[ \\[ ] \\]} $name }
proc plain_name {name} { string map {\\ {}} $name }
proc base_inst {name master} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "eco2: $name is not in the base database" }
    if {![string match $master [[$inst getMaster] getName]]} {
        error "eco2: $name is [[$inst getMaster] getName], not $master"
    }
    return $inst
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco2: [$inst getName]/$pin is not connected" }
    return $net
}
proc driver_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "eco2: net [$net getName] has no driver" }
    return [$driver getInst]
}
proc expect_net {net name} {
    if {[$net getName] ne $name} { error "eco2: found net [$net getName] where $name was expected" }
    return $net
}
# Follows buffers and inverters up from a net to the register behind them;
# returns the register's plain name and the inversions on the way.
proc register_behind {net} {
    set source [driver_of $net]
    set inversions 0
    while {[regexp {^(BUF|INV|HB)} [[$source getMaster] getName] -> kind]} {
        if {$kind eq "INV"} { incr inversions }
        set source [driver_of [pin_net $source A]]
    }
    return [list [plain_name [$source getName]] $inversions]
}
proc expect_register {net register inversions what} {
    if {[register_behind $net] ne [list $register $inversions]} {
        error "eco2: [$net getName] is not $what ([register_behind $net])"
    }
}

# Next value of ERROR_INFO.valid: AO32 of (not reset, not clear, valid) or
# (error outside reset)
set valid_flop [base_inst {u_registers.error_info_valid$_SDFFE_PP0P_} SDFH*]
set valid_gate [base_inst u_registers._1189_ AO32x*]
if {[pin_net $valid_flop D] ne [pin_net $valid_gate Y]} { error "eco2: u_registers._1189_ does not drive error_info_valid" }
set valid_net [expect_net [pin_net $valid_gate A3] u_registers._0487_]
expect_register $valid_net {u_registers.error_info_valid$_SDFFE_PP0P_} 1 "error_info_valid"
set not_clear_net [expect_net [pin_net $valid_gate A2] u_registers._0486_]
set not_clear_gate [base_inst u_registers._1187_ OR3x*]
if {[driver_of $not_clear_net] ne $not_clear_gate} { error "eco2: u_registers._0486_ is not driven by u_registers._1187_" }
expect_register [pin_net $not_clear_gate B] {u_bridge.bridge_wdata[31]$_DFFE_PP_} 2 "not bridge_wdata[31]"
set not_select_net [expect_net [pin_net $not_clear_gate A] u_registers._0229_]
set not_accepted_net [expect_net [pin_net $not_clear_gate C] u_registers._0485_]
set accepted_gate [driver_of $not_accepted_net]
if {[$accepted_gate getName] ne "u_registers._1186_" ||
    [register_behind [pin_net [driver_of [pin_net $accepted_gate A]] A]] ne [list {u_bridge.bridge_write$_DFFE_PP_} 0]} {
    error "eco2: u_registers._0485_ is not the inverted accepted write"
}
set error_net [expect_net [pin_net $valid_gate B1] net1444]
if {[pin_net $valid_gate B2] ne $error_net} { error "eco2: u_registers._1189_/B2 is not net1444" }
set error_gate [driver_of [pin_net [driver_of $error_net] A]]
if {[$error_gate getName] ne "u_registers._1022_"} { error "eco2: net1444 is not buffered from u_registers._1022_" }
expect_register [pin_net $error_gate A] {u_response.event_valid$_SDFF_PP0_} 1 "error_valid"

# not reset: the net behind valid's A1 buffer, three inversions from the
# synchronized core reset's inverted output
set not_reset_net [expect_net [pin_net [driver_of [pin_net $valid_gate A1]] A] net2345]
expect_register $not_reset_net {u_core_reset.sync_stage2$_DFF_P_} 3 "the core reset's complement"
expect_register [pin_net $error_gate B] {u_core_reset.sync_stage2$_DFF_P_} 3 "the core reset's complement"

# write data bit 30 outside reset, inverted: the D net of tree_base[30] is
# NOR2 of (not wdata[30], reset) behind two inverters, and the net between
# them is taken, because the D net runs on M6.
set tree_base_flop [base_inst {u_registers.tree_base[30]$_SDFFE_PP0P_} SDFH*]
set wdata_net [expect_net [pin_net $tree_base_flop D] net1510]
set wdata_n [expect_net [pin_net [driver_of $wdata_net] A] net1509]
set wdata_gate [driver_of [pin_net [driver_of $wdata_n] A]]
if {[$wdata_gate getName] ne "u_registers._1545_"} { error "eco2: net1509 does not come from u_registers._1545_" }
expect_register [pin_net $wdata_gate A] {u_bridge.bridge_wdata[30]$_DFFE_PP_} 0 "not bridge_wdata[30]"
expect_register [pin_net $wdata_gate B] {u_core_reset.sync_stage2$_DFF_P_} 6 "the core reset"

# read data: ERROR_INFO's read select is the net that bit 31 pairs with
# valid's inverted output; bit 30 is an inverted AND5 of its terms
set read31_gate [base_inst u_registers._1519_ OA332x*]
if {[pin_net $read31_gate C1] ne [pin_net $valid_flop QN]} { error "eco2: u_registers._1519_/C1 is not error_info_valid" }
set not_read_net [expect_net [pin_net $read31_gate C2] u_registers._0534_]
set read_flop [base_inst {u_registers.bridge_rdata[30]$_SDFFE_PP0P_} SDFH*]
set read_inverter [driver_of [pin_net $read_flop D]]
if {[$read_inverter getName] ne "u_registers._1516_"} { error "eco2: bridge_rdata[30]/D is not driven by u_registers._1516_" }
set read_terms_net [expect_net [pin_net $read_inverter A] u_registers._0814_]

# Spare groups
# Groups are taken nearest first from the centre of the cells that the
# patch taps, each cell from the nearest group that still has one.
set anchors [list $valid_flop $valid_gate $not_clear_gate $accepted_gate [driver_of $error_net] \
    $read_flop $read_inverter $read31_gate]
set centre_x 0
set centre_y 0
foreach inst $anchors {
    lassign [$inst getLocation] x y
    incr centre_x $x
    incr centre_y $y
}
set centre_x [expr {$centre_x / [llength $anchors]}]
set centre_y [expr {$centre_y / [llength $anchors]}]
set dbu [$block getDbUnitsPerMicron]
set group_cells {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(.+)$} [$inst getName] -> group role]} continue
    dict set group_cells $group $role $inst
}
set group_order {}
dict for {group cells} $group_cells {
    lassign [[dict get $cells flop] getLocation] x y
    lappend group_order [list $group [expr {hypot($x - $centre_x, $y - $centre_y) / $dbu}]]
}
set group_order [lsort -real -index 1 $group_order]
set used_cells {}
proc take_spare {kind function} {
    global group_cells group_order used_cells
    foreach entry $group_order {
        set group [lindex $entry 0]
        foreach role [lsort [dict keys [dict get $group_cells $group]]] {
            if {![regexp "^${kind}(_\\d+)?\$" $role]} continue
            set inst [dict get $group_cells $group $role]
            if {[dict exists $used_cells [$inst getName]]} continue
            dict set used_cells [$inst getName] [list $group $function]
            return $inst
        }
    }
    error "eco2: no spare $kind left for $function"
}

# Nets of the change
set added_nets {}
set changed_pins {}
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "eco2: could not create net $name" }
    lappend ::added_nets $net
    return $net
}
# A spare input leaves its tie net for a net of the change.
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    lappend ::changed_pins [list [$inst getName]/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}
proc spare_gate {kind function inputs output} {
    set inst [take_spare $kind $function]
    $inst setDoNotTouch 0
    foreach {pin net} $inputs { join_pin $inst $pin $net }
    set pin [expr {[string match *flop* $kind] ? "QN" : "Y"}]
    join_pin $inst $pin $output
    return $inst
}

# The tie nets keep dont_touch, which would refuse the pins' leaving.
set tie_nets {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_*_tie_*_net [$net getName]] && [$net isDoNotTouch]} {
            dict set tie_nets [$net getName] $net
        }
    }
}
dict for {name net} $tie_nets { $net setDoNotTouch 0 }

set overrun_n [new_net u_registers.error_info_overrun_n]
set accepted_select [new_net u_registers.eco2_info_write]
set wdata_unread [new_net u_registers.eco2_clear_data]
set keep_clear [new_net u_registers.eco2_no_clear]
set hold_n [new_net u_registers.eco2_hold_n]
set keep [new_net u_registers.eco2_keep]
set set_n [new_net u_registers.eco2_valid_kept_n]
set valid_kept [new_net u_registers.eco2_valid_kept]
set overrun_next [new_net u_registers.eco2_overrun_next]
set read_terms [new_net u_registers.eco2_read30_n]

# clear = accepted ERROR_INFO write with wdata[30] while valid is 0
spare_gate nor2 "accepted ERROR_INFO write" [list A $not_accepted_net B $not_select_net] $accepted_select
spare_gate nor2 "wdata[30] while valid is 0" [list A $wdata_n B $valid_net] $wdata_unread
spare_gate nand2 "no clear of overrun" [list A $accepted_select B $wdata_unread] $keep_clear

# keep = overrun and no clear and not reset
spare_gate nand2 "hold outside reset, inverted" [list A $keep_clear B $not_reset_net] $hold_n
spare_gate nor2 "overrun kept" [list A $hold_n B $overrun_n] $keep

# set = error outside reset while valid is 1 and not cleared
spare_gate nand2 "valid kept, inverted" [list A $valid_net B $not_clear_net] $set_n
spare_gate inv "valid kept" [list A $set_n] $valid_kept
spare_gate ao21 "overrun next" [list A1 $error_net A2 $valid_kept B $keep] $overrun_next

# Overrun register
# It keeps its spare name; SDFH has only an inverted output, and D takes
# the register's next value in the RTL's polarity.
set overrun_flop [take_spare flop "overrun register"]
$overrun_flop setDoNotTouch 0
join_pin $overrun_flop D $overrun_next
join_pin $overrun_flop QN $overrun_n

# ERROR_INFO read: bit 30 is overrun on a read of ERROR_INFO, and the
# existing inverter of bit 30 takes the new OA21 in place of the AND5.
spare_gate oa21 "read data bit 30" [list A1 $overrun_n A2 $not_read_net B $read_terms_net] $read_terms
set iterm [$read_inverter findITerm A]
lappend changed_pins [list [$read_inverter getName]/A [$read_terms_net getName] [$read_terms getName]]
$iterm disconnect
$iterm connect $read_terms

# Scan
# The flop goes between two consecutive flops of a clk_core chain on its
# own leaf net, so both links stay inside one leaf. Each link is the net on
# a flop's SI pin, followed from scan_in through the buffers and inverters
# that the layout put on the chain. Of the links on the leaf, one whose net
# has no wire above M5 is taken first, then the shortest detour.
proc find_port {name} {
    set port [$::block findBTerm [db_name $name]]
    if {$port eq "NULL"} { set port [$::block findBTerm $name] }
    if {$port eq "NULL"} { error "eco2: no port $name" }
    return $port
}
proc chain_links {chain} {
    set end_net [[find_port "scan_out\[$chain\]"] getNet]
    set net [[find_port "scan_in\[$chain\]"] getNet]
    set links {}
    set previous ""
    while {1} {
        set found {}
        set stack [list $net]
        set seen {}
        while {[llength $stack]} {
            set current [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {[dict exists $seen [$current getName]]} continue
            dict set seen [$current getName] 1
            if {$current eq $end_net} { lappend found [list end $current] }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI" && [string match SDFH* $master]} {
                    lappend found [list $inst $current]
                } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend stack [$output getNet] }
                    }
                }
            }
        }
        if {[llength $found] != 1} { error "eco2: chain $chain forks or breaks at net [$net getName]" }
        lassign [lindex $found 0] flop link_net
        if {$flop eq "end"} { return $links }
        lappend links [list $previous $flop $link_net]
        set previous $flop
        set net [pin_net $flop QN]
    }
}
proc net_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shape [odb::dbShape]
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            foreach box [$via getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return [lsort [dict keys $layers]]
}
proc above_m5 {layers} {
    foreach layer $layers {
        if {[regexp {^M([6-9])$} $layer] || [regexp {^V([5-9])$} $layer]} { return 1 }
    }
    return 0
}
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

set leaf_net [pin_net $overrun_flop CLK]
if {![string match clknet_leaf_*_clk_core [$leaf_net getName]]} { error "eco2: [$overrun_flop getName] hangs on [$leaf_net getName]" }
set spare_place [$overrun_flop getLocation]
set best ""
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain == $fabric_chain} continue
    foreach link [chain_links $chain] {
        lassign $link previous flop link_net
        if {$previous eq "" || [pin_net $previous CLK] ne $leaf_net || [pin_net $flop CLK] ne $leaf_net} continue
        set high [above_m5 [net_layers $link_net]]
        set from [[driver_of $link_net] getLocation]
        set to [$flop getLocation]
        set detour [expr {[distance $from $spare_place] + [distance $spare_place $to] - [distance $from $to]}]
        set score [list $high $detour]
        if {$best eq "" || [lindex $score 0] < [lindex $best 0] ||
            ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
            set best [list $high $detour $chain $previous $flop $link_net]
        }
    }
}
if {$best eq ""} { error "eco2: no two consecutive chain flops share [$leaf_net getName]" }
lassign $best link_high detour scan_chain chain_previous chain_next chain_link_net
set chain_length [llength [chain_links $scan_chain]]

# Scan enable
# The nearest branch of the scan_en tree whose wires all lie at or below M5,
# so that joining it leaves the upper layers as they are
proc scan_enable_branch {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} { return 1 }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { return 0 }
        set net [pin_net [$driver getInst] A]
    }
}
set scan_enable_net ""
set best_distance ""
set checked {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $checked $name]} {
        dict set checked $name [expr {![above_m5 [net_layers $net]] && [scan_enable_branch $net]}]
    }
    if {![dict get $checked $name]} continue
    set distance [distance [$inst getLocation] $spare_place]
    if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set scan_enable_net $net
    }
}
if {$scan_enable_net eq ""} { error "eco2: no branch of scan_en lies at or below M5" }
join_pin $overrun_flop SE $scan_enable_net
join_pin $overrun_flop SI $chain_link_net
set iterm [$chain_next findITerm SI]
lappend changed_pins [list [$chain_next getName]/SI [$chain_link_net getName] [$overrun_n getName]]
$iterm disconnect
$iterm connect $overrun_n

dict for {name net} $tie_nets { $net setDoNotTouch 1 }
global_connect

# Patch list
# Nets that lose a pin have wires that reach it, so the layout stage routes
# them again; nets that only gain one keep their wires.
set lost {}
set gained {}
foreach entry $changed_pins {
    lassign $entry pin old new
    if {$old ne "-"} { dict set lost $old 1 }
    dict set gained $new 1
}
set out [open $report_dir/patch.txt w]
puts $out "# spare cells used: name master group function"
dict for {name entry} $used_cells {
    set inst [$block findInst $name]
    puts $out "used $name [[$inst getMaster] getName] [lindex $entry 0] [list [lindex $entry 1]]"
}
puts $out "# register pairing: layout instance, synthesized register"
puts $out "pair [$overrun_flop getName] {u_registers.error_info_overrun\$_SDFFE_PP0P_}"
puts $out "# nets added"
foreach net $added_nets { puts $out "net_added [$net getName]" }
puts $out "# pins moved: pin, old net, new net"
foreach entry $changed_pins { puts $out "moved [join $entry { }]" }
puts $out "# nets that lose a pin and are routed again, with their layers in 2.0"
foreach name [lsort [dict keys $lost]] {
    puts $out "net_rerouted $name [net_layers [$block findNet $name]]"
}
puts $out "# nets that only gain pins and keep their wires, with their layers in 2.0"
set created [lmap net $added_nets {$net getName}]
foreach name [lsort [dict keys $gained]] {
    if {[dict exists $lost $name] || $name in $created} continue
    set net [$block findNet $name]
    puts $out "net_tapped $name [net_layers $net]"
}
puts $out [format "# chain %d of %d flops: overrun flop between %s and %s on %s, %.1f um of detour" $scan_chain \
    $chain_length [$chain_previous getName] [$chain_next getName] [$leaf_net getName] [expr {$detour / double($dbu)}]]
puts $out "chain $scan_chain [$chain_previous getName] [$overrun_flop getName] [$chain_next getName]"
close $out
puts "eco2: [dict size $used_cells] spare cells used, [llength $added_nets] nets added, [llength $changed_pins] pins joined"

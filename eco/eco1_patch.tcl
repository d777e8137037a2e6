# ECO 1 netlist patch on the database of release 1.0: the configuration lock
#
# Sourced by the logic and layout stages with the base database loaded, so
# both apply the same change. Needs settings.tcl, block, db and report_dir.

# Objects of release 1.0
# The patch hangs on cells of the frozen netlist. Each is found by name,
# and its master, and where they identify it the registers behind its
# inputs, are checked, so a rebuilt base that differs stops here. The
# equivalence check after the logic stage proves the rest. The database
# keeps the DEF's escaped brackets in names.
proc db_name {name} { string map {[ \\[ ] \\]} $name }
proc plain_name {name} { string map {\\ {}} $name }
proc base_inst {name master} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "eco1: $name is not in the base database" }
    if {![string match $master [[$inst getMaster] getName]]} {
        error "eco1: $name is [[$inst getMaster] getName], not $master"
    }
    return $inst
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco1: [$inst getName]/$pin is not connected" }
    return $net
}
proc driver_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "eco1: net [$net getName] has no driver" }
    return [$driver getInst]
}

# enable register: its leaf clock and scan enable serve the lock flop too
set enable_flop [base_inst {u_registers.enable$_SDFFE_PP0P_} SDFH*]
set clock_net [pin_net $enable_flop CLK]
set scan_enable_net [pin_net $enable_flop SE]

# configurable: AO21 of (not enable, idle) or not write
set configurable_gate [base_inst u_registers._1066_ AO21x*]
if {[driver_of [pin_net $configurable_gate A1]] ne $enable_flop} {
    error "eco1: u_registers._1066_/A1 is not the enable register's output"
}
set idle_net [pin_net $configurable_gate A2]
set idle_inverter [driver_of $idle_net]
if {![string match INV* [[$idle_inverter getMaster] getName]] ||
    [plain_name [[driver_of [pin_net $idle_inverter A]] getName]] ne {idle_reg$_SDFF_PP0_}} {
    error "eco1: u_registers._1066_/A2 is not idle"
}
set not_write_net [pin_net $configurable_gate B]

# accepted CONTROL write: AND3 of (valid and write, select_control, not refused)
set control_write_gate [base_inst u_registers._1446_ AND3x*]
set control_write_net [pin_net $control_write_gate Y]
set select_control_net [pin_net $control_write_gate B]

# write data bit 2 outside reset: NOR2 of (not wdata[2], reset)
set wdata_gate [base_inst u_registers._1070_ NOR2x*]
if {[plain_name [[driver_of [pin_net $wdata_gate A]] getName]] ne {u_bridge.bridge_wdata[2]$_DFFE_PP_}} {
    error "eco1: u_registers._1070_/A is not bridge_wdata[2]"
}
set wdata_net [pin_net $wdata_gate Y]

# read data bit 2 and the reset beside it: NOR2 of (reset, not read_value[2])
set read_flop [base_inst {u_registers.bridge_rdata[2]$_SDFFE_PP0P_} SDFH*]
set read_data_net [pin_net $read_flop D]
set read_gate [driver_of $read_data_net]
if {[$read_gate getName] ne "u_registers._1567_"} { error "eco1: bridge_rdata[2]/D is not driven by u_registers._1567_" }
set reset_net [pin_net $read_gate A]
set reset_source [driver_of $reset_net]
set inversions 0
while {[regexp {^(BUF|INV)} [[$reset_source getMaster] getName] -> kind]} {
    if {$kind eq "INV"} { incr inversions }
    set reset_source [driver_of [pin_net $reset_source A]]
}
if {[plain_name [$reset_source getName]] ne {u_core_reset.sync_stage2$_DFF_P_} || $inversions % 2} {
    error "eco1: u_registers._1567_/A is not the synchronized core reset"
}

# Last clk_core chain
# The lock flop joins chain 14 between the two neighbours that lie nearest
# the control registers, so its scan wires stay short. Each link is the net
# on a flop's SI pin, followed from scan_in through the buffers and
# inverters that the layout put on the chain.
set last_core_chain [expr {$chain_count - 2}]
if {$last_core_chain == $fabric_chain} { error "eco1: chain $last_core_chain is the fabric chain" }
proc find_port {name} {
    set port [$::block findBTerm [db_name $name]]
    if {$port eq "NULL"} { set port [$::block findBTerm $name] }
    if {$port eq "NULL"} { error "eco1: no port $name" }
    return $port
}
proc chain_links {chain} {
    set end_net [[find_port "scan_out\[$chain\]"] getNet]
    set net [[find_port "scan_in\[$chain\]"] getNet]
    set links {}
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
        if {[llength $found] != 1} { error "eco1: chain $chain forks or breaks at net [$net getName]" }
        lassign [lindex $found 0] flop link_net
        if {$flop eq "end"} { return $links }
        lappend links [list $flop $link_net]
        set net [pin_net $flop QN]
    }
}
set links [chain_links $last_core_chain]
set centre_x 0
set centre_y 0
set anchors [list $enable_flop $configurable_gate $control_write_gate $wdata_gate $read_flop $read_gate]
foreach inst $anchors {
    lassign [$inst getLocation] x y
    incr centre_x $x
    incr centre_y $y
}
set centre_x [expr {$centre_x / [llength $anchors]}]
set centre_y [expr {$centre_y / [llength $anchors]}]
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
set best_detour ""
foreach link $links {
    lassign $link flop link_net
    set from [[driver_of $link_net] getLocation]
    set to [$flop getLocation]
    set detour [expr {[distance $from [list $centre_x $centre_y]] + [distance [list $centre_x $centre_y] $to] - [distance $from $to]}]
    if {$best_detour eq "" || $detour < $best_detour} {
        set best_detour $detour
        set chain_next_flop $flop
        set chain_link_net $link_net
    }
}
set chain_length [llength $links]

# New cells
proc new_cell {master name} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} { error "eco1: could not create $name" }
    lappend ::added_cells $cell
    return $cell
}
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "eco1: could not create net $name" }
    lappend ::added_nets $net
    return $net
}
set added_cells {}
set added_nets {}
set changed_pins {}
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    lappend ::changed_pins [list [$inst getName]/$pin [$old getName] [$net getName]]
    $iterm disconnect
    $iterm connect $net
}

# The register keeps the name that synthesis gives it in the 1.1 netlist, so
# the equivalence checks pair it. SDFH has only an inverted output.
set lock_flop [new_cell SDFHx1_ASAP7_75t_L {u_registers.lock$_SDFFE_PP0P_}]
set lock_n [new_net u_registers.lock_n]
set lock_held [new_net u_registers.lock_held]
set lock_next [new_net u_registers.lock_next]
set idle_unlocked [new_net u_registers.idle_unlocked]
set read_data_lock [new_net u_registers.read_data_lock]

# lock_held = lock and not reset
set held_gate [new_cell NOR2x1_ASAP7_75t_L u_registers.lock_held_gate]
[$held_gate findITerm A] connect $lock_n
[$held_gate findITerm B] connect $reset_net
[$held_gate findITerm Y] connect $lock_held

# lock_next = lock_held or (accepted CONTROL write and wdata[2] outside reset)
set next_gate [new_cell AO21x1_ASAP7_75t_L u_registers.lock_next_gate]
[$next_gate findITerm A1] connect $control_write_net
[$next_gate findITerm A2] connect $wdata_net
[$next_gate findITerm B] connect $lock_held
[$next_gate findITerm Y] connect $lock_next

# lock flop on the enable register's leaf, appended to the chain
[$lock_flop findITerm CLK] connect $clock_net
[$lock_flop findITerm D] connect $lock_next
[$lock_flop findITerm SE] connect $scan_enable_net
[$lock_flop findITerm SI] connect $chain_link_net
[$lock_flop findITerm QN] connect $lock_n
move_pin $chain_next_flop SI $lock_n

# configurable = not enable and idle and not lock
set idle_gate [new_cell AND2x2_ASAP7_75t_L u_registers.idle_unlocked_gate]
[$idle_gate findITerm A] connect $idle_net
[$idle_gate findITerm B] connect $lock_n
[$idle_gate findITerm Y] connect $idle_unlocked
move_pin $configurable_gate A2 $idle_unlocked

# CONTROL read: bit 2 is the lock on a read of CONTROL outside reset
set read_lock_gate [new_cell AO31x2_ASAP7_75t_L u_registers.read_data_lock_gate]
[$read_lock_gate findITerm A1] connect $select_control_net
[$read_lock_gate findITerm A2] connect $not_write_net
[$read_lock_gate findITerm A3] connect $lock_held
[$read_lock_gate findITerm B] connect $read_data_net
[$read_lock_gate findITerm Y] connect $read_data_lock
move_pin $read_flop D $read_data_lock

# Dead logic
# A net that loses its last load takes its driver with it, and so on up the
# cone. This patch only adds loads and moves three pins to new nets, so the
# sweep is expected to find nothing, and the patch list says so.
set removed_cells {}
set candidates [lmap entry $changed_pins {$block findNet [lindex $entry 1]}]
while {[llength $candidates]} {
    set net [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    if {$net eq "NULL" || [$net getBTermCount] > 0} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads > 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [string match SDF* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend candidates [$iterm getNet] }
    }
    lappend removed_cells "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

global_connect

# Patch list
set out [open $report_dir/patch.txt w]
puts $out "# cells added: name master"
foreach cell $added_cells { puts $out "added [$cell getName] [[$cell getMaster] getName]" }
puts $out "# cells removed"
foreach entry $removed_cells { puts $out "removed $entry" }
puts $out "# nets added"
foreach net $added_nets { puts $out "net_added [$net getName]" }
puts $out "# pins moved: pin, old net, new net"
foreach entry $changed_pins { puts $out "moved [join $entry { }]" }
puts $out "# nets whose pins change"
set touched {}
foreach net [concat $added_nets [list $clock_net $scan_enable_net $chain_link_net $idle_net $not_write_net \
        $control_write_net $select_control_net $wdata_net $read_data_net $reset_net]] {
    dict set touched [$net getName] 1
}
foreach name [lsort [dict keys $touched]] { puts $out "net_touched $name" }
puts $out [format "# chain %d of %d flops: lock flop ahead of %s, %.1f um of detour" $last_core_chain $chain_length \
    [$chain_next_flop getName] [expr {$best_detour / double([$block getDbUnitsPerMicron])}]]
close $out
puts "eco1: [llength $added_cells] cells added, [llength $removed_cells] removed, [dict size $touched] nets touched"


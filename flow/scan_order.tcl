# Scan chains in the order of the clock tree
#
# The chains are first stitched by location, before the clock tree exists.
# Neighbours on a strip then often hang on different leaves of the tree, and
# a scan input whose flop takes its clock later than the flop before it
# needs hold buffers: they were 85% of all hold buffers on run 12's layout.
# Once the tree is built, restitch_scan_chains orders each clock's scan flops
# by a depth-first walk of its tree, so that neighbours share a leaf net, or
# failing that the deepest branch point possible, which also takes most of
# the on-chip-variation derate out of their hold checks. At each branch
# point the walk takes the later subtree first, so that a link that leaves a
# leaf runs from a later clock to an earlier one. The clk_core flops are then
# cut into equal chains, each with the scan ports that it had before.
#
# Needs settings.tcl (chain_count, fabric_chain) and a placed, clocked
# database with estimated parasitics.

namespace eval scan_order {}

proc scan_order::is_flop {inst} { string match SDFH* [[$inst getMaster] getName] }
proc scan_order::is_pass_through {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master] || [string match HB* $master]}
}
proc scan_order::output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Late arrival of an instance's clock input at the slow corner
proc scan_order::arrival {inst pin} {
    set value [get_property [sta::find_pin [$inst getName]/$pin] arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} { return 0.0 }
    return $value
}

# Depth-first list of the scan flops under a clock net. Returns
# {flops mean_arrival}.
proc scan_order::walk {net} {
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend children [list [arrival $inst CLK] [list $inst]]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
            set output [output_of $inst]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lassign [walk [$output getNet]] flops mean
            if {[llength $flops]} { lappend children [list $mean $flops] }
        }
    }
    set ordered {}
    set total 0.0
    set count 0
    foreach child [lsort -real -decreasing -index 0 $children] {
        lassign $child mean flops
        lappend ordered {*}$flops
        set total [expr {$total + $mean * [llength $flops]}]
        incr count [llength $flops]
    }
    list $ordered [expr {$count ? $total / $count : 0.0}]
}

# Net that feeds the first scan input of a chain: from the scan_in port
# through port and repair buffers.
proc scan_order::head_net {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    for {set step 0} {$step < 16} {incr step} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} { return $net }
            if {[is_pass_through $inst]} { set next [[output_of $inst] getNet] }
        }
        if {$next eq "NULL"} break
        set net $next
    }
    error "scan_order: no scan input found behind scan_in\[$chain\]"
}

# Input pin that takes the chain's last flop towards scan_out: the input of
# the buffer chain in front of the port, or the port itself. The walk back
# stops at a net that has loads besides the chain's way out, since a
# buffer above it serves functional logic too.
proc scan_order::tail_pin {block chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    set pin [list bterm $bterm]
    for {set step 0} {$step < 16} {incr step} {
        set driver NULL
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$driver eq "NULL"} { error "scan_order: scan_out\[$chain\] has no driver" }
        if {$loads > 1 || [is_flop $driver]} { return $pin }
        if {![is_pass_through $driver]} { error "scan_order: scan_out\[$chain\] is driven by [$driver getName]" }
        set input [$driver findITerm A]
        set pin [list iterm $input]
        set net [$input getNet]
    }
    error "scan_order: no flop found in front of scan_out\[$chain\]"
}

# A flop's QN net, created when the flop has none
proc scan_order::output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
        $iterm connect $net
    }
    return $net
}

# Buffers left without loads by the restitching go, and their input nets
# with them when nothing else uses those.
proc scan_order::drop_unloaded {block inst} {
    if {![is_pass_through $inst]} return
    set output [output_of $inst]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} return
    set input [$inst findITerm A]
    set upstream [$input getNet]
    $input disconnect
    $output disconnect
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
    if {$upstream ne "NULL" && ![llength [$upstream getBTerms]]} {
        set loads 0
        set driver NULL
        foreach iterm [$upstream getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {!$loads && $driver ne "NULL"} { drop_unloaded $block $driver }
    }
}

# A chain never ends on the first stage of a synchronizer.
proc scan_order::away_from_synchronizers {chain} {
    for {set at [expr {[llength $chain] - 1}]} {$at >= 0} {incr at -1} {
        if {![string match *sync_stage1* [[lindex $chain $at] getName]]} {
            return [concat [lreplace $chain $at $at] [list [lindex $chain $at]]]
        }
    }
    error "scan_order: a chain holds synchronizer first stages only"
}

# Driver of every input pin other than a scan input, as inst/pin or a port's
# name: restitching must leave it unchanged everywhere but at the tails.
proc scan_order::drivers {block} {
    set found {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [[$other getInst] getName]/[[$other getMTerm] getName] }
            }
            foreach bterm [$net getBTerms] { set driver [$bterm getName] }
            dict set found [$inst getName]/[[$iterm getMTerm] getName] $driver
        }
    }
    return $found
}

# Whether an instance's output reaches a port and nothing else, through a
# chain of single-load buffers
proc scan_order::only_to_port {inst} {
    for {set step 0} {$step < 16} {incr step} {
        set net [[output_of $inst] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
        }
        set ports [llength [$net getBTerms]]
        if {$ports == 1 && ![llength $loads]} { return 1 }
        if {$ports || [llength $loads] != 1 || ![is_pass_through [lindex $loads 0]]} { return 0 }
        set inst [lindex $loads 0]
    }
    return 0
}

proc restitch_scan_chains {} {
    global chain_count fabric_chain
    set block [ord::get_db_block]

    set core_flops [lindex [scan_order::walk [$block findNet clk_core]] 0]
    set fabric_flops [lindex [scan_order::walk [$block findNet clk_fabric]] 0]
    set all 0
    foreach inst [$block getInsts] { if {[scan_order::is_flop $inst]} { incr all } }
    set found [llength [lsort -unique [concat $core_flops $fabric_flops]]]
    if {$found != $all || [llength $core_flops] + [llength $fabric_flops] != $all} {
        error "scan_order: the clock trees reach $found of $all scan flops"
    }

    # Ends of every chain, taken before anything is cut
    set heads {}
    set tails {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        dict set heads $chain [scan_order::head_net $block $chain]
        dict set tails $chain [scan_order::tail_pin $block $chain]
    }

    set tail_names {}
    dict for {chain tail} $tails {
        lassign $tail kind pin
        if {$kind eq "iterm" && [scan_order::only_to_port [$pin getInst]]} {
            lappend tail_names [[$pin getInst] getName]/[[$pin getMTerm] getName]
        }
    }
    set drivers_before [scan_order::drivers $block]

    # New membership
    set core_chains [expr {$chain_count - 1}]
    set per_chain [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
    set chains {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set members [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        dict set chains $chain [scan_order::away_from_synchronizers $members]
    }
    dict set chains $fabric_chain [scan_order::away_from_synchronizers $fabric_flops]

    # Cut every scan input and the tails, then stitch again
    set freed {}
    foreach inst [concat $core_flops $fabric_flops] {
        set si [$inst findITerm SI]
        set net [$si getNet]
        $si disconnect
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend freed [$iterm getInst] }
            }
        }
    }
    dict for {chain members} $chains {
        set previous [dict get $heads $chain]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [scan_order::output_net $block $inst]
        }
        lassign [dict get $tails $chain] kind pin
        set old [$pin getNet]
        $pin disconnect
        $pin connect $previous
        if {$old ne "NULL"} {
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal]} { lappend freed [$iterm getInst] }
            }
        }
        puts [format "Scan chain %2d: %5d flops in clock tree order, %s to %s" $chain [llength $members] \
                  [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
    set before [llength [$block getInsts]]
    foreach inst [lsort -unique $freed] {
        if {![scan_order::is_flop $inst]} { scan_order::drop_unloaded $block $inst }
    }
    # Functional connections are unchanged
    set drivers_after [scan_order::drivers $block]
    set changed 0
    dict for {pin driver} $drivers_after {
        if {$pin in $tail_names} continue
        if {![dict exists $drivers_before $pin] || [dict get $drivers_before $pin] ne $driver} {
            if {$changed < 5} { puts "scan_order: $pin now driven by $driver" }
            incr changed
        }
    }
    if {$changed} { error "scan_order: restitching changed the driver of $changed functional pins" }
    puts "Scan chains restitched; [expr {$before - [llength [$block getInsts]]}] buffers of the old links removed"
}

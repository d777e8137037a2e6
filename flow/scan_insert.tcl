# Scan insertion, by editing the database

source [file join [file dirname [info script]] settings.tcl]

load_stage 2_pdn
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# Scan flops
# SDFHx1 to x3 have the pins of DFFHQNx1 to x3 plus SE and SI, but another
# size, so odb refuses a plain swap of masters. Each flop is made again under
# its own name, with its nets and its engine group, so that the equivalence
# checker still pairs it with the RTL register.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(S?L)$} [[$inst getMaster] getName] -> size vt]} {
        lappend flops [list $inst SDFHx${size}_ASAP7_75t_$vt]
    }
}
foreach item $flops {
    lassign $item inst twin_name
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $flop }
}
puts "Scan flops: [llength $flops]"

# Plain flops left over would break a chain, so none may stay.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        error "scan_insert: [$inst getName] ($master) has no scan twin"
    }
}

# Clock gates
# Synthesis ties the test enable of the clock gates it adds to a constant,
# which would stop their registers in shift. Each joins scan_en instead.
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && [$net getName] eq "scan_en"} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set tie [[lindex [$net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $net
    }
    incr joined
}
puts "Clock gates joined to scan_en: $joined"

global_connect

save_stage 3_scan

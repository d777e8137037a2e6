# Skew of clk_core over the register clock pins of the final layout, at SS

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]

set skew_limit 80.0

proc result {verdict figure detail} {
    puts "CHECK clock_skew $verdict $figure ${::skew_limit}ps ($detail)"
    if {$verdict ne "PASS"} { exit 1 }
    exit 0
}

set database $stage_dir/final.odb
if {![file readable $database]} { result FAIL missing "no $database" }
load_libraries
read_db $database
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Parasitics
# The sign-off run's SPEF is taken when it is newer than the database.
# Otherwise the wires are extracted here with the kit's rules.
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne "" && [file readable $spef] && [file mtime $spef] >= [file mtime $database]} {
    read_spef $spef
    set source "SPEF $spef"
} else {
    # Timing keeps the estimated wires until a SPEF is read back.
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef [file rootname $database].skew.spef
    write_spef $spef
    read_spef $spef
    set source "extracted from $database"
}

# Arrivals
# Macro clock pins are taken early on purpose, so they are kept apart and
# only their mean offset is reported.
set flop_arrivals {}
set macro_arrivals {}
set unclocked 0
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        incr unclocked
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_arrivals $arrival
    } else {
        lappend flop_arrivals $arrival
    }
}
if {[llength $flop_arrivals] == 0 || [llength $macro_arrivals] == 0} {
    result FAIL no-pins "[llength $flop_arrivals] register and [llength $macro_arrivals] macro clock pins found"
}
if {$unclocked} { result FAIL unclocked "$unclocked clock pins of clk_core have no arrival" }

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
set earliest [tcl::mathfunc::min {*}$flop_arrivals]
set latest [tcl::mathfunc::max {*}$flop_arrivals]
set skew [expr {$latest - $earliest}]
set offset [expr {[mean $flop_arrivals] - [mean $macro_arrivals]}]
set detail [format "%d register pins from %.1f to %.1f ps, macro offset %.1f ps over %d macro pins, %s" \
                [llength $flop_arrivals] $earliest $latest $offset [llength $macro_arrivals] $source]
result [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] [format "%.1fps" $skew] $detail

# Power grid of tree_verifier

source [file join [file dirname [info script]] settings.tcl]

load_stage 1_floorplan

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 1.2
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 1.2
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.32 -pitch $m7_pitch -offset 2.4

# Top mesh
# M8 and M9 carry only power, so they take a mesh over the whole core with
# VDD and VSS straps alternating every 2.5 um. The 1 um gap is the spacing
# that straps over 1 um wide need. The straps of each net run through the
# die coordinates given for it in settings.tcl, so that each 16 um bump pad
# of the array covers three M9 straps of each net.
# pdngen takes the offset as the centre of the first strap, which is VSS.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_origin [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]]
foreach layer {M9 M8} axis {0 1} {
    set centre [expr {[lindex $vss_strap_origin $axis] - [lindex $core_origin $axis]}]
    add_pdn_stripe -grid core -layer $layer -width $top_width -spacing [expr {$top_pitch / 2 - $top_width}] \
        -pitch $top_pitch -offset [expr {fmod($centre, $top_pitch)}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen puts the V6 cuts 34 nm apart, under the 45 nm that the rules ask
# for, so we set their pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The fakeram supply pins are M4 bars across the whole macro. M5 straps
# over each macro reach them and join the M6 straps of the core grid.
define_pdn_grid -name data_macros -macro -cells {fakeram7_64x256} -halo {0.5 0.5 0.5 0.5} \
    -voltage_domains CORE
add_pdn_stripe -grid data_macros -layer M5 -width $m5_width -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid data_macros -layers {M4 M5}
add_pdn_connect -grid data_macros -layers {M5 M6}

# The tag macros and the walk table draw 3 and 6 mW from a few tens of um2,
# and the core grid's M6 and M7 cross them only once or twice a rail. Over
# them we lay dense M6 and M7 straps of their own, which rise straight to
# the M8 mesh. Signals pass these macros through the gaps between them.
define_pdn_grid -name band_macros -macro -cells {fakeram7_64x28 fakeregfile_32x46} -halo {0.5 0.5 0.5 0.5} \
    -voltage_domains CORE
add_pdn_stripe -grid band_macros -layer M5 -width $m5_width -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid band_macros -layer M6 -width $m6_width -spacing 0.096 -pitch $band_macro_m6_pitch -offset 0.3
add_pdn_stripe -grid band_macros -layer M7 -width $m7_width -spacing 0.32 -pitch $band_macro_m7_pitch -offset 0.6
add_pdn_connect -grid band_macros -layers {M4 M5}
add_pdn_connect -grid band_macros -layers {M5 M6}
add_pdn_connect -grid band_macros -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid band_macros -layers {M7 M8}

pdngen

# Strap phase
# The feed points of the IR run sit on the M9 straps under each pad, and the
# bump array is placed by the phase of the straps, so each net must have
# straps through the coordinates that settings.tcl gives for it.
proc strap_at {net layer axis at} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            set low [expr {($axis == 0 ? [$box xMin] : [$box yMin]) / double($dbu)}]
            set high [expr {($axis == 0 ? [$box xMax] : [$box yMax]) / double($dbu)}]
            if {abs(($low + $high) / 2 - $at) < 0.01} { return 1 }
        }
    }
    return 0
}
foreach net {VDD VSS} origin [list $vdd_strap_origin $vss_strap_origin] {
    foreach layer {M9 M8} axis {0 1} {
        if {![strap_at $net $layer $axis [lindex $origin $axis]]} {
            error "pdn: no $net strap on $layer through $origin"
        }
    }
}

save_stage 2_pdn

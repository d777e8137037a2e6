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

# Bump straps
# Each rail has a bump every 50 um, VDD and VSS 25 um apart in x and y. The
# first VSS bump sits 24 um inside the core's south west corner (25.08 um on
# the die) and the first VDD bump 25 um beyond it. M8 and M9 take at most
# 2 um a strap, so each rail gets three straps 5 um apart under its bumps,
# within the 16 um pad, and a bump feeds all three.
set strap_spacing [expr {$bump_pitch / 2 - $top_width}]
foreach shift $top_shifts {
    set offset [expr {$bump_pitch / 2 - $top_width / 2 + $shift}]
    add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $strap_spacing -pitch $bump_pitch -offset $offset
    add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $strap_spacing -pitch $bump_pitch -offset $offset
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
define_pdn_grid -name macros -macro -cells $macro_masters -halo {0.5 0.5 0.5 0.5} \
    -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

save_stage 2_pdn

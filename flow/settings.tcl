# Layout settings of tree_verifier, by stage

# Paths
set platform_dir $::env(PLATFORM_DIR)
set stage_dir $::env(STAGE_DIR)
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set func_sdc $repo_dir/constraints/func.sdc

# Threads
set_thread_count 8

# Libraries
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_64x256 fakeram7_64x28 fakeregfile_32x46}
set slow_libs {}
foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}

proc load_libraries {} {
    global tech_lef cell_lefs macro_masters slow_libs platform_dir lib_dir
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
    foreach lib $slow_libs { read_liberty $lib }
    foreach master $macro_masters { read_liberty $lib_dir/$master.lib }
}

proc load_stage {name} {
    global stage_dir func_sdc platform_dir
    load_libraries
    read_db $stage_dir/$name.odb
    read_sdc $func_sdc
    source $platform_dir/setRC.tcl
}

proc save_stage {name} {
    global stage_dir
    write_db $stage_dir/$name.odb
    write_def $stage_dir/$name.def
}

# Floorplan
set site asap7sc7p5t
set utilization 0.53
set aspect_ratio 1.3
# Width and height of the core in um once the outline is frozen; while this
# is empty the floorplan derives them from the netlist. Frozen at RTL
# freeze from the three-engine netlist at 53% (die 248.832 x 191.7 um).
set frozen_core {246.672 189.54}
# The die keeps a margin of four rows round the core for the pins.
set core_margin 1.08
set macro_halo 2.0
set data_channel 20.0
set pair_gap 8.0
set engine_column_band 30.0
set signal_layers M1-M7
set west_lookup_span 24.0
set tag_column_x 24.0
set tag_spacing 4.0
set walk_gap 12.0

# Data macros go by way and half, named u_data_w<way>_h<half> or, from a
# generate loop, g_data[2 * way + half].u_data.
proc data_macros {} {
    set found {}
    foreach cell [get_cells -hierarchical -filter "ref_name == fakeram7_64x256" *] {
        set name [get_full_name $cell]
        if {![regexp {u_data_w(\d)_h(\d)\.} $name -> way half]} {
            if {![regexp {g_data\[(\d)\]\.u_data\.} $name -> index]} {
                error "data macro $name names no way and half"
            }
            set way [expr {$index / 2}]
            set half [expr {$index % 2}]
        }
        lappend found [list $cell $way $half]
    }
    if {[llength $found] != 8} { error "[llength $found] data macros found, not 8" }
    return $found
}

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 6.0

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set top_width 1.5
set top_pitch 5.0
set band_macro_m6_pitch 1.08
set band_macro_m7_pitch 2.16

# Top mesh and bumps
# Die coordinates of a crossing of VDD straps on M9 and M8 and of one of VSS
# straps; the mesh's straps alternate every top_pitch / 2 from them.
set vdd_strap_origin {50.0 50.0}
set vss_strap_origin {27.5 27.5}
# The supply bumps are one array of bump_pitch um in x and y that VDD and
# VSS share as a checkerboard, VDD at its first bump. flow/bump_sources.py
# centres it on the die with every bump centre halfway between a VDD and a
# VSS strap, where a pad of bump_pad um covers three M9 straps of each net.
set bump_pitch 50.0
set bump_pad 16.0

# Placement
set place_density 0.60
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* ICGx*DC_*}

# Scan
set chain_count 16
set fabric_chain 15

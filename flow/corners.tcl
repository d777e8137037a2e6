# Slow and fast corners for the stages from the clock tree on

set fast_libs {}
foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        lappend fast_libs {*}[glob $lib_dir/asap7sc7p5t_${family}_${vt}_FF_nldm_*.lib*]
    }
}

# The fakeram views are typical only, so both corners read the same file.
# Behind the clock tree the SDC takes its port reference from the tree's
# latencies, so the wires are estimated before it is read.
proc load_stage_corners {name} {
    global stage_dir func_sdc platform_dir lib_dir tech_lef cell_lefs macro_masters slow_libs fast_libs
    define_corners slow fast
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
    foreach lib $slow_libs { read_liberty -corner slow $lib }
    foreach lib $fast_libs { read_liberty -corner fast $lib }
    foreach master $macro_masters {
        read_liberty -corner slow $lib_dir/$master.lib
        read_liberty -corner fast $lib_dir/$master.lib
    }
    read_db $stage_dir/$name.odb
    source $platform_dir/setRC.tcl
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    read_sdc $func_sdc
}

# Extracted wires for both corners
# Timing keeps the estimated wires until a SPEF is read, so the extraction
# goes out to a file and comes back in once for each corner.
proc read_extracted_parasitics {spef} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

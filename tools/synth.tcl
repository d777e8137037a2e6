# Synthesis of tree_verifier: gatesyn tools/synth.tcl OUT_DIR NUM_ENGINES SDC RTL..

lassign $argv out_dir num_engines sdc_file
set rtl_files [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir

set_thread_count 8

# Libraries
# LVT comes first, so it sets the units and gives the flops and clock
# buffers. The macros come last.
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty [list $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram7_64x28.lib $lib_dir/fakeregfile_32x46.lib]
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
              $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $platform/lef/fakeram7_64x256.lef $platform/lef/fakeram7_64x28.lef \
              $platform/lef/fakeregfile_32x46.lef]

# Cells left out
# Scan flops are swapped in after the floorplan, and DFFHQx4 has no scan
# twin. The fractional sizes crowd the pins, as in the platform.
set_dont_use {SDF* DFFHQx4* DFFLQ* DFFASRHQN* *x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_*}

# Registers
# They stay as written, so the checks that pair them by name can follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Inferred clock gates
# Their test enable is tied low here and joined to scan_en by the scan
# insertion.
set_clock_gating -cells ICGx2_ASAP7_75t_L

# Module borders stay as names only. Logic is optimised across them, and
# every cell of the flat netlist begins with the path of its unit, which the
# engine regions and the cell report by unit go by.
set_keep_hierarchy -all -across

read_rtl -top tree_verifier -parameter NUM_ENGINES=$num_engines $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
write_hints $out_dir/hints
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist -flat -paths $out_dir/synth.v

# Picture of the routed layout

set platform_dir $::env(PLATFORM_DIR)
set stage_dir $::env(STAGE_DIR)
set image_dir $::env(IMAGE_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeram7_64x256 fakeram7_64x28 fakeregfile_32x46} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $stage_dir/final.def

# Supply mesh
# The M8 and M9 mesh covers 60% of the die and would hide the routing, so
# only the grid below M8 is drawn.
foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set layer [[$box getBlockVia] getBottomLayer]
                if {$layer eq "NULL"} { set layer [[$box getTechVia] getBottomLayer] }
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getName] in {M7 M8 M9}} { odb::dbSBox_destroy $box }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    }
}
save_image -width 1600 $image_dir/routed.png

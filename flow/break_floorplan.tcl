# Broken copy of a placed stage for the floorplan check's self-test
# The first data macro of the north row is turned from MY to R0.

source [file join [file dirname [info script]] settings.tcl]

load_libraries
read_db $stage_dir/$::env(STAGE).odb

foreach macro [data_macros] {
    lassign $macro cell way half
    if {$way == 0 && $half == 1} {
        set inst [sta::sta_to_db_inst $cell]
        set origin [$inst getOrigin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setOrigin {*}$origin
        $inst setPlacementStatus FIRM
    }
}

write_db $stage_dir/selftest_broken.odb

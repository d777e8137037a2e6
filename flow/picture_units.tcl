# Instance, macro and pin boxes by unit, for flow/picture_units.py

set platform_dir $::env(PLATFORM_DIR)
set def_file $::env(DEF)
set csv_file $::env(UNITS_CSV)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeram7_64x256 fakeram7_64x28 fakeregfile_32x46} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc microns {box dbu} {
    format %.3f,%.3f,%.3f,%.3f [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

set out [open $csv_file w]
puts $out kind,name,detail,x0,y0,x1,y1
puts $out "die,[$block getName],[file tail $def_file],[microns [$block getDieArea] $dbu]"
puts $out "core,,,[microns [$block getCoreArea] $dbu]"

# Macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $out "macro,[string map {\\ {}} [$inst getName]],[[$inst getMaster] getName],[microns [$inst getBBox] $dbu]"
    }
}

# Standard cells
# A cell is written under the first level of its name (the second for the
# engines, whose generate block adds one), so that repair and clock cells
# named at the top fall to the grey group. Fill and tap cells are left out,
# because fill alone is about 600,000 boxes.
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set path [split [string map {\\ {}} [$inst getName]] .]
    if {[string match spare_* [lindex $path 0]]} {
        set unit spare
    } elseif {[llength $path] < 2} {
        set unit {}
    } elseif {[string match g_engine* [lindex $path 0]] && [llength $path] > 2} {
        set unit [join [lrange $path 0 1] .]
    } else {
        set unit [lindex $path 0]
    }
    puts $out "cell,$unit,,[microns [$inst getBBox] $dbu]"
    incr cells
}

# Pins
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} {
        continue
    }
    foreach pin [$bterm getBPins] {
        puts $out "pin,[$bterm getName],[$bterm getIoType],[microns [$pin getBBox] $dbu]"
    }
}
close $out
puts "picture_units: $cells cells written to $csv_file"

# Technology, cells and the views of one corner, the slow one unless CORNER names another
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set design $::env(DESIGN)
set build $::env(BUILD_DIR)/$level

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
if {$level eq "top"} {
    foreach partition $::env(PARTITIONS) {
        read_lef $::env(BUILD_DIR)/[string map {ncs_ ""} $partition]/$partition.lef
    }
}

# One corner by default; the repair stages load the slow and fast ones together.
set corner slow
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set corners [list $corner]
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
    define_corners {*}$corners
}
foreach corner $corners {
    if {[llength $corners] > 1} {
        set option [list -corner $corner]
    } else {
        set option {}
    }
    set corner_code [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty {*}$option {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_*.lib*]
        }
    }
    foreach macro $::env(MACROS) {
        read_liberty {*}$option $platform/lib/NLDM/$macro.lib
    }
    if {$level eq "top"} {
        foreach partition $::env(PARTITIONS) {
            read_liberty {*}$option $::env(BUILD_DIR)/[string map {ncs_ ""} $partition]/${partition}_$corner.lib
        }
    }
}
set corner [lindex $corners 0]

# Procedures shared by the flat timing and clock tree checks

proc fail {message} {
    puts stderr "$::check $::label: $message"
    exit 1
}

# The kit's LVT and SLVT cells and the SRAMs at one corner
proc read_corner_libraries {platform corner} {
    if {![dict exists {slow SS typical TT fast FF} $corner]} {
        fail "no corner named $corner"
    }
    set code [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]
            if {[llength $found] != 1} {
                fail "expected one $group $vt $code library, found [llength $found]"
            }
            read_liberty [lindex $found 0]
        }
    }
    foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
        read_liberty $platform/lib/NLDM/$sram.lib
    }
}

# A net with no wire (a constant) may lack parasitics, but a stale or foreign
# SPEF leaves thousands, so more than 2% of the cells fails.
proc check_annotation {report} {
    report_parasitic_annotation > $report
    set text [read [set file [open $report]]][close $file]
    if {![regexp {Found (\d+) unannotated drivers} $text -> bare]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "no count of unannotated drivers in $report"
    }
    set cells [llength [get_cells -hierarchical *]]
    if {$partial > 0 || $bare > 0.02 * $cells} {
        fail "$bare drivers without parasitics and $partial with some, of $cells cells"
    }
}

# Chain table of the top with a new lane: the top's chains, with each lane segment at the new lane's length
# Usage: tclsh flow/revb_scan_chains.tcl TOP_TABLE LANE_TABLE OUTPUT
package require json
lassign $argv top_path lane_path output_path

proc read_table {path} {
    set file [open $path]
    set table [json::json2dict [read $file]]
    close $file
    return $table
}
set top [read_table $top_path]
set lane [read_table $lane_path]

set lengths [dict create]
foreach chain [dict get $lane chains] {
    dict set lengths [dict get $chain index] [dict get $chain length]
}

# The top's netlist is unchanged, so only the lengths of the lane segments move.
set lines {}
foreach chain [dict get $top chains] {
    set total 0
    set parts {}
    foreach segment [dict get $chain segments] {
        if {[dict exists $segment instance] && [string match "u_lane*" [dict get $segment instance]]} {
            dict set segment flops [dict get $lengths [dict get $segment chain]]
        }
        incr total [dict get $segment flops]
        set fields [lmap {key value} $segment {
            expr {[string is integer -strict $value] ? "\"$key\": $value" : "\"$key\": \"$value\""}
        }]
        lappend parts "{[join $fields {, }]}"
    }
    lappend lines [format {  {"index": %d, "scan_in": "%s", "scan_out": "%s", "clock": "%s", "length": %d, "segments": [%s]}} \
        [dict get $chain index] [dict get $chain scan_in] [dict get $chain scan_out] [dict get $chain clock] $total [join $parts ", "]]
}

set file [open $output_path w]
puts $file "{\"level\": \"[dict get $top level]\", \"chains\": \["
puts $file [join $lines ",\n"]
puts $file "\]}"
close $file

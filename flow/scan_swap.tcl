# Scan flops in place of plain ones
# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and Vt,
# under the same name. SE goes to scan_en; SI takes the flop's own QN until
# the chains are stitched. odb swaps only masters with the same pins, so the
# instance is made anew.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(L|SL)$} $master -> edge drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDF${edge}${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan flops: $swapped"

# Power grid
# Rails on M1 and M2 with the vias between them, as in the kit's own grid:
# vias stacked straight from M1 break V1's corner spacing.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -power VDD -ground VSS

if {$level eq "top"} {
    # Top: rails in the channels and strips, M7 straps over everything, M8 and M9 above
    define_pdn_grid -name core -pins M9
    add_pdn_stripe -layer M1 -width 0.018 -followpins
    add_pdn_stripe -layer M2 -width 0.018 -followpins
    add_pdn_stripe -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
    # M8 and M9 carry the bumps' current across the die. At a 21.6 um pitch
    # they dropped 2.14% at the 40 um bump pattern, and the deck caps their
    # width at 2 um, so they come twice as dense instead.
    add_pdn_stripe -layer M8 -width 1.6 -pitch 10.8 -offset 5.4
    add_pdn_stripe -layer M9 -width 1.6 -pitch 10.8 -offset 5.4
    add_pdn_connect -layers {M1 M2}
    # The stack from the M2 rails to M7 ends in a V6 row under each strap, and
    # pdngen's own cut pitch there leaves 34 nm between cuts against V6's 45.
    add_pdn_connect -layers {M2 M7} -cut_pitch 0.078
    add_pdn_connect -layers {M7 M8}
    # Default vias between M8 and M9 break the layout's wire rules.
    add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

    # Partitions: their M6 supply pins join the M7 straps
    define_pdn_grid -macro -name partitions -cells {ncs_walker ncs_lane}
    # A 78 nm cut pitch keeps V6's 45 nm spacing in these arrays too.
    add_pdn_connect -layers {M6 M7} -cut_pitch 0.078
} else {
    # Partition: rails, M5 and M6 straps, and M6 pins for the top's grid
    define_pdn_grid -name core -pins M6
    add_pdn_stripe -layer M1 -width 0.018 -followpins
    add_pdn_stripe -layer M2 -width 0.018 -followpins
    # A 10.8 um pitch left 1.1% of static drop inside a partition against its
    # 1% share, so the straps stand at 5.4 um.
    add_pdn_stripe -layer M5 -width 0.12 -pitch 5.4 -offset 2.7
    add_pdn_stripe -layer M6 -width 0.288 -pitch 5.4 -offset 2.7
    add_pdn_connect -layers {M1 M2}
    add_pdn_connect -layers {M2 M5}
    add_pdn_connect -layers {M5 M6}

    # SRAMs: M5 straps across their M4 supply pins
    define_pdn_grid -macro -name sram -cells {fakeram.*} -halo 0.5
    add_pdn_stripe -layer M5 -width 0.12 -pitch 2.7 -offset 1.35
    add_pdn_connect -layers {M4 M5}
    add_pdn_connect -layers {M5 M6}
}
pdngen

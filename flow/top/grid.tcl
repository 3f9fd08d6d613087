# The top's power grid (doc/plan.rst, Top floorplan, Power grid). slice_m7_pitch, where given,
# adds M7 straps over the slices at that pitch, between those of the core grid.
proc build_top_grid {die_width die_height slice_m7_pitch} {
    set_voltage_domain -name CORE -power VDD -ground VSS
    set bump_pitch 50.0
    set pad_size 16.0
    set bump_columns [expr {int(($die_width - $pad_size) / $bump_pitch) + 1}]
    set bump_rows [expr {int(($die_height - $pad_size) / $bump_pitch) + 1}]
    set bump_x [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
    set bump_y [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
    set strap_width 1.6

    # rails, M5 and M6 over the rows, M7 over the whole block to reach the slices' M6 pins, and on M8
    # and M9 four straps of alternate nets under each row and column of bumps
    define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 2.0
    foreach {net centre} {VDD -6.0 VSS -2.0 VDD 2.0 VSS 6.0} {
        add_pdn_stripe -grid core -layer M8 -nets $net -width $strap_width -pitch $bump_pitch \
            -offset [expr {$bump_y + $centre}]
        add_pdn_stripe -grid core -layer M9 -nets $net -width $strap_width -pitch $bump_pitch \
            -offset [expr {$bump_x + $centre}]
    }
    # pdngen's own via arrays break the V6 and V8 cut spacing, so those two take a cut pitch
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    define_pdn_grid -name slices -macro -cells vdsp_slice -voltage_domains CORE
    add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

    define_pdn_grid -name buffers -macro -cells fakeram_256x128 -voltage_domains CORE
    add_pdn_connect -grid buffers -layers {M4 M5}

    if {$slice_m7_pitch ne ""} {
        add_pdn_stripe -grid slices -layer M7 -width 0.544 -pitch $slice_m7_pitch -offset 0.675
        add_pdn_connect -grid slices -layers {M7 M8}
    }
    pdngen
}

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/top/clock_trunk.tcl

set build $::env(BUILD)

read_kit_corners
read_db $build/6_2_slew.odb
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_kit_rc

# fill every gap in the rows
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_macros
check_supplies

# the database and DEF are written before extraction, which drops the router's patches
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
    set logic 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set logic 1
        }
    }
    if {!$logic} {
        lappend physical [[$inst getMaster] getName]
    }
}
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [lsort -unique $physical] $build/6_final.v

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vdsp_slice"} {
        lappend slices [list [$inst getName] $inst]
    }
}
write_clock_report $build/6_final.clock.rpt [lmap pair [lsort -dictionary -index 0 $slices] { lindex $pair 1 }]
report_clock_latency -digits 1
report_clock_skew -digits 1
report_design_area
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes $scene -digits 1
    report_check_types -scenes $scene -max_delay -min_delay -recovery -removal -clock_gating_setup -clock_gating_hold -digits 1
}
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

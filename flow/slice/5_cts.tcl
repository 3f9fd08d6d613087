source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/common/scan.tcl
source flow/common/scan_ports.tcl

set build $::env(BUILD)
read_kit_corners
read_db $build/4_2_place.odb
read_sdc_strict $::env(FUNC_SDC)
set_kit_rc
set_kit_dont_use
set_routing_layers -signal M2-M6 -clock M4-M6

# The clock is routed on M5 and above, so its wires are estimated at M5 rather than at the
# platform's mean of all layers, which is nearly three times as resistive.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Every port that switches gets a buffer of its own, which the placement stages leave to this one.
# The scan outputs switch in shift mode only, so the enable is freed for this, or they would be
# passed by as constant.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# clock tree
# LVT buffers take about 50 ps off the insertion delay against RVT. The skew bound also keeps
# the tree builder from spending skew on data paths. The slew aim at SS leaves the TT clock pins
# near 45 ps.
set tree_buffers [lmap size {4 6f 8 12f 16f 24} {string cat BUFx$size _ASAP7_75t_L}]
clock_tree_synthesis -buf_list $tree_buffers -sink_clustering_size 32 -max_skew 25 -max_slew 70
report_cts

# port budgets from the mean clock arrival
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
estimate_parasitics -placement

# before repair
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Shift paths (QN to SI) get hold repair only while the enable is free, so its case analysis is
# lifted for the repair and put back after. Paths from the enable itself are held constant in
# both modes at sign-off, so they are left out meanwhile.
# The hold margin covers the gap between these estimates and extraction at sign-off, one corner
# a session.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 20
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies
scan_check_buffered scan_in scan_out scan_out_gate_

estimate_parasitics -placement
report_design_area
foreach corner {slow fast} {
    puts [format "mean clock arrival at %s: %.1f" $corner [mean_clock_arrival clk $corner]]
    report_clock_latency -scene $corner -digits 1
    report_clock_skew -scene $corner -digits 1
}
report_checks -path_delay max -scene slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scene fast -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/5_cts.odb
write_def $build/5_cts.def

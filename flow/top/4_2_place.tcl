source flow/common/kit.tcl
source flow/common/checks.tcl

set build $::env(BUILD)
read_kit_liberty SS
read_db $build/4_1_gpl.odb
read_sdc_strict $::env(FUNC_SDC)
set_kit_rc
set_kit_dont_use
set_routing_layers -signal M2-M7 -clock M2-M7

# scan_en leaves its case analysis for the repair, which would else leave every SE pin on the port
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
global_connect
read_sdc_strict $::env(FUNC_SDC)

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
report_design_area
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_wns -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/4_2_place.odb
write_def $build/4_2_place.def
write_verilog $build/4_2_place.v

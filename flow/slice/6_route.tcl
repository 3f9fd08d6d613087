source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/common/scan.tcl
source flow/common/scan_ports.tcl
source flow/common/vt_recovery.tcl

set build $::env(BUILD)
read_kit_corners
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
set_kit_rc
set_kit_dont_use
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# global route
global_route -congestion_report_file $build/6_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair on global routes, enable free as in the tree stage
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 20
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect

global_route -congestion_report_file $build/6_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# detailed route
detailed_route -output_drc $build/6_route_drc.rpt -droute_end_iter 64 -verbose 1

# leakage: LVT cells back to RVT where every path through them keeps 15 ps of setup at SS on the
# extracted wires, ten more than this stage's repair aims at; a swap needs no new wires. Cells on
# paths from and to the ports keep their flavour, so that the timing view that the top was closed
# against keeps its arcs.
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
recover_vt 15 {20 8} 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ASAP7 has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $build/6_antenna.rpt

# Gaps are filled with the cells of their own threshold voltage, so both flavours are given.
set fill_cells {}
foreach vt {R L} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
scan_check_buffered scan_in scan_out scan_out_gate_

# the fill's M1 against the wires
detailed_route -check_only -output_drc $build/6_final_drc.rpt

write_db $build/6_final.odb
write_def $build/6_final.def

# netlist without taps and fill, which hold no logic
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![llength [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $build/6_final.v

# timing on extracted wires
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_design_area
foreach corner {slow fast} {
    puts [format "mean clock arrival at %s: %.1f" $corner [mean_clock_arrival clk $corner]]
    report_clock_latency -scene $corner -digits 1
}
report_checks -path_delay max -scene slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scene fast -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

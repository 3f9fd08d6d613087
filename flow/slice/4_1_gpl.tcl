source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl

set build $::env(BUILD)
read_kit_liberty SS
read_db $build/3_scan.odb
read_sdc_strict $::env(FUNC_SDC)
set_kit_rc
set_kit_dont_use

# timing-driven global placement
set_routing_layers -signal M2-M6 -clock M2-M6
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# chains by location, at most 300 flops each
scan_stitch scan_in scan_out scan_en AND2x2_ASAP7_75t_R 300
scan_check scan_in scan_out scan_out_gate_
global_connect

check_macros
check_supplies 0
check_constrained

# spare cells after the timing checks, since their tied flops have no clock: a grid of 22.5 by
# 24.3 um (twelve points, doc/plan.rst), and beside operand staging, the writeback control (the
# cells that drive the banks' write pins), the slice control and the BIST engine
set banks [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set write_pins {}
foreach bank $banks {
    foreach term [$bank getITerms] {
        if {[regexp {^(wen_in|waddr_in|wmask_in)} [[$term getMTerm] getName]]} {
            lappend write_pins $term
        }
    }
}
place_spares 22.5 24.3 [list \
    "operand staging" [spare_cells_named {u_operands.*}] \
    "writeback control" [spare_fanin_cells $write_pins 3] \
    "slice control" [spare_cells_named {u_ctrl.*}] \
    "BIST" [spare_cells_named {u_bist.*}]]
check_supplies 0

estimate_parasitics -placement
report_wns
report_tns

write_db $build/4_1_gpl.odb
write_def $build/4_1_gpl.def

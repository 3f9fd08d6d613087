source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/top/route_edits.tcl

set build $::env(BUILD)
set rules $kit/rcx_patterns.rules
read_kit_corners
read_db $build/6_route.odb
set_kit_rc
set_kit_dont_use
set_routing_layers -signal M2-M7 -clock M2-M7

# Both modes stay loaded, so that each repair sees the other's checks. The route stage repairs
# scan-shift hold after the functional rounds with the functional constraints dropped, and its
# last hold buffers can take a port path's setup margin (-7.7 ps on op_data in the base grade's
# first layout with ECO 2's line).
set_mode func
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# The stream and operation inputs are asked for 15 ps more here than their budgets. Flat timing
# counts their budgets from the mean arrival of every register, the slices' included, and read
# those paths up to 17 ps worse than this session does.
set port_margin 15
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {[grade_value op_in] + $port_margin}] [get_ports {op_valid op_data[*]}]
set_input_delay {*}$outside -max [expr {[grade_value axis_in] + $port_margin}] \
    [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set_mode shift
read_sdc_strict $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func

set setup_aim 25

# Logic that an earlier repair rebuilt on an input's own net moves behind that input's buffer,
# since sign-off wants a buffer between every switching port and the logic. The repairs below
# rebuild no logic and take out no buffer, so each port keeps its buffer.
set before [placement_snapshot]
global_route -start_incremental
set moved {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk csr_clk}} continue
    set buffer ""
    set logic {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            if {$buffer eq "" || [string match input* [$inst getName]]} {
                set buffer $inst
            }
        } else {
            lappend logic $term
        }
    }
    if {$buffer eq "" || ![llength $logic]} continue
    set behind [[$buffer findITerm Y] getNet]
    foreach term $logic {
        $term disconnect
        $term connect $behind
    }
    lappend moved [$net getName] [$behind getName]
    puts "port [$bterm getName]: [llength $logic] loads moved behind [$buffer getName]"
}
reroute_after $before $moved $build/6_1_fix.drc.rpt

# hold buffers on paths that the margin above makes setup-critical, where hold keeps 10 ps without
extract_parasitics -for_timing -ext_model_file $rules
set before [placement_snapshot]
global_route -start_incremental
set trimmed [trim_hold_buffers 40 10]
reroute_after $before $trimmed $build/6_1_fix.drc.rpt
for {set round 0} {$round < 3} {incr round} {
    extract_parasitics -for_timing -ext_model_file $rules
    set setup [worst_slack max]
    set hold [worst_slack min]
    puts "fix round $round: setup $setup ps, hold $hold ps, both modes"
    if {($setup >= $setup_aim && $hold >= 0) || $round == 2} break
    set before [placement_snapshot]
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_aim -skip_pin_swap -skip_buffer_removal
    repair_timing -hold -hold_margin 2
    repair_timing -setup -setup_margin $setup_aim -skip_pin_swap -skip_buffer_removal
    detailed_placement
    global_connect
    reroute_after $before {} $build/6_1_fix.drc.rpt
}
foreach mode {func shift} {
    set_mode $mode
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

check_antennas -report_file $build/6_1_fix.antenna.rpt
write_db $build/6_1_fix.odb

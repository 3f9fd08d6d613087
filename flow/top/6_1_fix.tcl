source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/top/clock_trunk.tcl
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
# last hold buffers can take a port path's setup margin (release 2.0: -7.7 ps on op_data).
set_mode func
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# The stream and operation inputs are asked for 15 ps more here than their budgets. Flat timing
# counts their budgets from the mean arrival of every register, the slices' included, and read
# those paths up to 13 ps worse than this session does (release 2.0).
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

# clock gates that an input enables, as at the tree stage: a gate whose enable is short of the goal
# on the routed wires is clocked one delay buffer later, paid for by its registers
set enable_goal 30.0
set inputs [get_ports {op_valid op_data[*] s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
extract_parasitics -for_timing -ext_model_file $rules
set short {}
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set path [find_timing_paths -path_delay max -scenes slow -to [get_pins [get_full_name $cell]/ENA]]
    set slack [get_property $path slack]
    puts [format "input clock gate %s: enable slack %.1f ps" [$inst getName] $slack]
    if {$slack < $enable_goal} {
        lappend short $inst
    }
}
if {[llength $short]} {
    set before [placement_snapshot]
    global_route -start_incremental
    # the tree's nets are dont_touch, so the gate's clock net is freed for the edit and held again
    foreach inst $short {
        set clock_net [[$inst findITerm CLK] getNet]
        set held [$clock_net isDoNotTouch]
        $clock_net setDoNotTouch 0
        insert_buffer -buffer_cell $pad_master -load_pins [list [$inst getName]/CLK] \
            -location [location_of $inst 0.27] -buffer_name clk_enable_fix -net_name clk_enable_fix_net
        if {$held} {
            $clock_net setDoNotTouch 1
            [[$inst findITerm CLK] getNet] setDoNotTouch 1
        }
    }
    detailed_placement
    global_connect
    reroute_after $before {} $build/6_1_fix.drc.rpt
}
puts "input clock gates delayed: [llength $short]"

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
    repair_timing -setup -setup_margin $setup_aim
    repair_timing -hold -hold_margin 2
    repair_timing -setup -setup_margin $setup_aim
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

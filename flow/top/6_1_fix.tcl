source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/top/route_edits.tcl
source flow/common/vt_recovery.tcl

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
set shift_outside [at_mean_arrival clk]
set_mode func

# The last hold repairs ask 7 ps more of the paths from the stream and operation inputs, in both
# modes: flat timing picks its reference register among the slices' registers too, and read their
# hold 6.5 ps below this session (s_axis_tdata[240] in scan shift at FF, 9.6 here and 3.1 flat, in
# the base grade's layout with an LVT trunk). The minimum input delay goes back to 0 after them.
set port_hold_extra 7
set data_inputs [get_ports {op_valid op_data[*] s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
proc port_hold_margin {extra} {
    global data_inputs outside shift_outside
    set_mode shift
    set_input_delay {*}$shift_outside -min [expr {-$extra}] $data_inputs
    set_mode func
    set_input_delay {*}$outside -min [expr {-$extra}] $data_inputs
}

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
# Every hold buffer that the extracted wires do not need comes out, at a margin above the scatter
# between this session's hold slack and sign-off's (doc/plan.rst, Hold and clock recovery), first
# before the setup repair below, which cannot remove buffers, and again after it, since its hold
# repair pads for the paths that its setup repair shortened. Taking a buffer out only shortens a
# path, so setup keeps its slack. Paths from the inputs keep 10 ps more: on them flat timing read
# hold up to 6 ps below this session. Hold is then repaired to the same margin in both modes, where
# scan shift, which the removal does not time, or an earlier repair left a path below it.
set hold_keep 8
set port_hold_keep 10
proc recover_hold {label} {
    global hold_keep port_hold_keep rules build
    extract_parasitics -for_timing -ext_model_file $rules
    set before [placement_snapshot]
    global_route -start_incremental
    set recovered [recover_hold_buffers $hold_keep $port_hold_keep]
    reroute_after $before $recovered $build/6_1_fix.drc.rpt
    extract_parasitics -for_timing -ext_model_file $rules
    puts "hold recovered $label: setup [worst_slack max] ps, hold [worst_slack min] ps, both modes"
}
recover_hold "before the repair"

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
recover_hold "after the repair"
port_hold_margin $port_hold_extra
if {[worst_slack min] < $hold_keep} {
    set before [placement_snapshot]
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_keep
    detailed_placement
    global_connect
    reroute_after $before {} $build/6_1_fix.drc.rpt
    extract_parasitics -for_timing -ext_model_file $rules
    puts "hold repaired after the recovery: setup [worst_slack max] ps, hold [worst_slack min] ps"
}
# Repair acts on the mode in use, so scan shift gets its own round where it is below the margin: at
# the faster grade the stream inputs kept 6.3 ps here in shift, which flat timing read as -0.2 ps.
set_mode shift
if {[worst_slack min] < $hold_keep} {
    set before [placement_snapshot]
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_keep
    detailed_placement
    global_connect
    reroute_after $before {} $build/6_1_fix.drc.rpt
    extract_parasitics -for_timing -ext_model_file $rules
    puts "hold repaired in scan shift: setup [worst_slack max] ps, hold [worst_slack min] ps"
}
port_hold_margin 0
set_mode func

# clock slew at the registers, within sign-off's bound at TT
extract_parasitics -for_timing -ext_model_file $rules
set before [placement_snapshot]
global_route -start_incremental
set resized [upsize_slow_clock_drivers 85]
detailed_placement
global_connect
reroute_after $before $resized $build/6_1_fix.drc.rpt
extract_parasitics -for_timing -ext_model_file $rules
puts "clock slew repaired: setup [worst_slack max] ps, hold [worst_slack min] ps, both modes"

# leakage: LVT cells back to RVT where setup keeps the aim, which needs no new wires
recover_vt $setup_aim {20 8}

foreach mode {func shift} {
    set_mode $mode
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

check_antennas -report_file $build/6_1_fix.antenna.rpt
write_db $build/6_1_fix.odb

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/top/clock_trunk.tcl
source flow/top/route_edits.tcl

set build $::env(BUILD)
read_kit_corners
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_kit_rc
set_kit_dont_use
set_routing_layers -signal M2-M7 -clock M2-M7

set block [ord::get_db_block]
set rules $kit/rcx_patterns.rules
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vdsp_slice"} {
        lappend slices [list [$inst getName] $inst]
    }
}
set slices [lmap pair [lsort -dictionary -index 0 $slices] { lindex $pair 1 }]
set insertion [slice_insertion [string map {@corner@ ss} [lsearch -inline -glob $::env(MACRO_LIBS) *vdsp_slice*]]]

# global route and repair on its wires
# repair_design is left out here: on global routes it buffers thousands of nets over the slices
# for edges that no limit asks for
global_route -congestion_report_file $build/6_route.congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
global_connect
check_placement -verbose
global_route -congestion_report_file $build/6_route.congestion.rpt

detailed_route -output_drc $build/6_route.drc.rpt

# hold buffers on the input paths
# The tree stage and the global routes pad the paths from the clk inputs to their first registers
# for hold on estimated wires, which asked for far more than the routed wires need (one input path
# kept 90 ps of hold slack at the fast corner), and the padding takes setup margin from the same
# paths at the slow corner. On the first routed round those buffers come out, and hold is repaired
# again on extracted wires.
proc hold_buffers_from {bterm} {
    set found {}
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![$term isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            if {[string match hold* [$inst getName]]} {
                lappend found $inst
            }
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    return $found
}
proc strip_input_hold {} {
    set block [ord::get_db_block]
    set padding {}
    foreach port [get_ports {op_valid op_data[*] s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}] {
        lappend padding {*}[hold_buffers_from [$block findBTerm [get_full_name $port]]]
    }
    set nets {}
    foreach inst $padding {
        lappend nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    }
    set names [lmap inst $padding { $inst getName }]
    puts "hold buffers taken off the input paths: [llength $names]"
    if {[llength $names]} {
        remove_buffers [get_cells $names]
    }
    return $nets
}

# clock balance on extracted wires
for {set round 0} {$round < 4} {incr round} {
    extract_parasitics -for_timing -ext_model_file $rules
    set plan [balance_plan $slices $insertion]
    if {[plan_is_empty $plan]} break
    if {$round == 3} {
        puts "clock balance: still uneven after three rounds, left as it stands"
        break
    }
    set before [placement_snapshot]
    global_route -start_incremental
    set nets [apply_plan $plan]
    detailed_placement
    reroute_after $before $nets
}

# setup and hold on extracted wires with the tree as it now stands, in the functional mode and
# then hold in scan shift, whose constraints replace the functional ones
# The first functional round always runs, for repair_design on extracted wires, with scan_en out
# of its case analysis as at the tree stage. Setup is repaired below 5 ps, since sign-off's own
# extraction read up to 3 ps worse than this one, and again after the hold repair, which takes
# setup slack down to the margin on the ports.
foreach sdc [list $::env(FUNC_SDC) $::env(SHIFT_SDC)] {
    set functional [expr {$sdc eq $::env(FUNC_SDC)}]
    if {!$functional} {
        set_mode shift
        read_sdc_strict $sdc
        set_propagated_clock [all_clocks]
    }
    for {set round 0} {$round < 3} {incr round} {
        extract_parasitics -for_timing -ext_model_file $rules
        set setup [worst_slack max]
        set hold [worst_slack min]
        puts "routed, $sdc: setup $setup ps, hold $hold ps"
        set first [expr {$functional && $round == 0}]
        if {!($first || ($functional && $setup < 5) || $hold < 0) || $round == 2} break
        set before [placement_snapshot]
        global_route -start_incremental
        set stripped {}
        if {$first} {
            set stripped [strip_input_hold]
            unset_case_analysis [get_ports scan_en]
            repair_design
            read_sdc_strict $sdc
            set_propagated_clock [all_clocks]
        }
        if {$functional} {
            repair_timing -setup -setup_margin 10
        }
        repair_timing -hold -hold_margin 2
        if {$functional} {
            repair_timing -setup -setup_margin 10
        }
        detailed_placement
        global_connect
        reroute_after $before $stripped
    }

    # the functional rounds end with the redundant hold buffers taken out, and hold repaired
    # again if the routed wires ask for it
    if {$functional} {
        extract_parasitics -for_timing -ext_model_file $rules
        set before [placement_snapshot]
        global_route -start_incremental
        set trimmed [trim_hold_buffers 40 10]
        reroute_after $before $trimmed
        extract_parasitics -for_timing -ext_model_file $rules
        puts "routed, trimmed: setup [worst_slack max] ps, hold [worst_slack min] ps"
        if {[worst_slack min] < 0} {
            set before [placement_snapshot]
            global_route -start_incremental
            repair_timing -hold -hold_margin 2
            detailed_placement
            global_connect
            reroute_after $before {}
            extract_parasitics -for_timing -ext_model_file $rules
            puts "routed, hold repaired after the trim: setup [worst_slack max] ps, hold [worst_slack min] ps"
        }
    }
}

check_antennas -report_file $build/6_route.antenna.rpt
write_db $build/6_route.odb

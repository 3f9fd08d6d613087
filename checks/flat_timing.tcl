source checks/common.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set sides $::env(SIDES)
set slack_limit $::env(MIN_SLACK)
set label "$mode $corner"

read_corner_liberty $corner
read_block
read_block_parasitics
report_parasitic_annotation

set missing [missing_clock_trees $::env(CLOCK_PORTS)]
set ::clock_tree_built [expr {![llength $missing]}]
read_sdc $::env(SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    set clocks propagated
} else {
    set clocks "ideal, no clock tree for [join $missing {, }]"
}
set opened [open_held_gates]
if {$opened} {
    puts "$opened clock gates held open by their test enable are timed through their enabled arcs"
}

# Spare flops for metal-only changes have no clock, because a tie-low cell drives their clock and
# data. A flop named spare_* whose clock is connected by a change counts again.
proc spare_flop {inst} {
    if {![string match spare_* [get_name $inst]]} {
        return 0
    }
    foreach name {CLK D} {
        set tied 0
        set connected [[$inst find_pin $name] connected_pin_iterator]
        while {[$connected has_next]} {
            set pin [$connected next]
            if {[$pin is_driver] && [string match TIELO* [get_property [$pin instance] ref_name]]} {
                set tied 1
            }
        }
        $connected finish
        if {!$tied} {
            return 0
        }
    }
    return 1
}

# registers that no clock edge reaches
set untimed 0
set spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[spare_flop [$pin instance]]} {
        incr spares
    } elseif {[get_property $pin arrival_max_rise] in {INF -INF}} {
        incr untimed
    }
}

set figures {}
set faults {}
foreach side $sides {
    set delay [dict get {setup max hold min} $side]
    set worst [worst_slack -$delay]
    set total [total_negative_slack -$delay]
    lappend figures "$side WNS [figure $worst] ps TNS [figure $total] ps"
    if {$worst < $slack_limit} {
        lappend faults "$side WNS [figure $worst] ps is below $slack_limit ps"
        report_checks -path_delay $delay -group_path_count 5 -digits 1
    }
}
if {$untimed} {
    lappend faults "$untimed register clock pins get no clock edge"
}

# stream and operation ports, whose budgets leave the least margin
if {$mode eq "func" && "setup" in $sides} {
    set inputs [get_ports {op_valid op_data[*] s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
    set outputs [get_ports {op_ready m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
    set from_inputs [get_property [find_timing_paths -path_delay max -from $inputs] slack]
    set to_outputs [get_property [find_timing_paths -path_delay max -to $outputs] slack]
    lappend figures "port setup WNS inputs [figure $from_inputs] ps, outputs [figure $to_outputs] ps"
    set port_limit $::env(PORT_MIN_SLACK)
    foreach {side slack} [list inputs $from_inputs outputs $to_outputs] {
        if {$slack < $port_limit} {
            lappend faults "port setup WNS of the $side [figure $slack] ps is below $port_limit ps"
        }
    }
    report_checks -path_delay max -from $inputs -format end -group_path_count 5 -digits 1
    report_checks -path_delay max -to $outputs -format end -group_path_count 5 -digits 1
}

set lines [list "flat timing $label: [join $figures {, }] (clocks $clocks)" \
    "flat timing $label: $spares spare flops left out of the clock reach (spare_*, clock and data tied low)"]
foreach fault $faults {
    lappend lines "FAIL flat timing $label: $fault"
}
if {![llength $faults]} {
    lappend lines "PASS flat timing $label"
}
write_report $::env(REPORT) $lines

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/top/route_edits.tcl

# Clock slew at the registers, at TT, where sign-off bounds it (60 ps). The fix stage times SS and
# FF, and upsizes a clock buffer whose registers see more than 85 ps at SS; that serves a leaf
# whose slew is its driver's. A leaf with a few sinks tens of microns from the rest has the slew of
# its wire, which reads nearly the same at TT as at SS and which a larger driver barely changes:
# the base grade's first layout with the register port's held request had two ingress registers
# 45 um from their leaf at 63.6 ps (TT), 71.6 ps (SS). Such a sink moves to the nearest leaf of the
# same gated clock, and the touched nets are routed again.
set build $::env(BUILD)
set rules $kit/rcx_patterns.rules
read_kit_liberty TT
read_db $build/6_1_fix.odb
set_kit_rc
set_kit_dont_use
set_routing_layers -signal M2-M7 -clock M2-M7
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# 3 ps under sign-off's bound, which read 1.5 ps below this extraction on that layout
set slew_limit 57.0

proc clock_pins_over {limit} {
    set over {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $limit} {
            lappend over [list [get_full_name $pin] $slew]
        }
    }
    return $over
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

proc is_clock_buffer {inst} {
    expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]}
}

# the gate or port above a chain of clock buffers
proc tree_root {inst} {
    while {[is_clock_buffer $inst]} {
        set net [[$inst findITerm A] getNet]
        set above [net_driver $net]
        if {$above eq ""} {
            return "port [$net getName]"
        }
        set inst $above
    }
    return "inst [$inst getName]"
}

# leaves: clock buffers that drive register clock pins alone, by their tree's root
proc leaves_by_root {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_clock_buffer $inst] || [[$inst getMaster] getType] ne "CORE"} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
        set loads 0
        set registers 0
        foreach term [$out getITerms] {
            if {[$term isOutputSignal]} continue
            incr loads
            if {[[$term getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$loads > 0 && $loads == $registers} {
            dict lappend leaves [tree_root $inst] $inst
        }
    }
    return $leaves
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {(abs($ax - $bx) + abs($ay - $by)) / 1000.0}
}

extract_parasitics -for_timing -ext_model_file $rules
set over [clock_pins_over $slew_limit]
puts "clock slew at TT: [llength $over] register clock pins over $slew_limit ps"

set moved {}
if {[llength $over] > 0} {
    set block [ord::get_db_block]
    set leaves [leaves_by_root]
    set before [placement_snapshot]
    global_route -start_incremental
    set nets {}
    foreach item $over {
        lassign $item name slew
        set pin [get_pins $name]
        set term [sta::sta_to_db_pin $pin]
        set sink [$term getInst]
        set leaf [net_driver [$term getNet]]
        if {![is_clock_buffer $leaf]} {
            error "clock slew: $name ($slew ps) is not driven by a clock buffer"
        }
        set root [tree_root $leaf]
        set best ""
        set best_distance [distance $leaf $sink]
        foreach other [dict get $leaves $root] {
            if {$other eq $leaf} continue
            set d [distance $other $sink]
            if {$d < $best_distance} {
                set best $other
                set best_distance $d
            }
        }
        if {$best eq ""} {
            error "clock slew: $name ($slew ps) has no leaf of $root nearer than its own"
        }
        set arrival [get_property $pin arrival_max_rise]
        set from [$term getNet]
        set to [[$best findITerm Y] getNet]
        $term disconnect
        $term connect $to
        lappend nets [$from getName] [$to getName]
        lappend moved [list $name $slew $arrival [$leaf getName] [$best getName] \
            [format %.1f [distance $leaf $sink]] [format %.1f $best_distance]]
    }
    detailed_placement
    global_connect
    reroute_after $before [lsort -unique $nets] $build/6_2_slew.drc.rpt
    extract_parasitics -for_timing -ext_model_file $rules
    foreach item $moved {
        lassign $item name slew arrival from to far near
        set pin [get_pins $name]
        puts [format "clock slew: %s from %s (%s um, %.1f ps, arrival %.1f ps) to %s (%s um, %.1f ps, arrival %.1f ps)" \
            $name $from $far $slew $arrival $to $near [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
    }
    set over [clock_pins_over $slew_limit]
    if {[llength $over] > 0} {
        error "clock slew: still over $slew_limit ps at TT: $over"
    }
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $build/6_2_slew.odb

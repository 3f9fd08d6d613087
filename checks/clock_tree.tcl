source checks/common.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set insertion_limit $::env(MAX_INSERTION)
set skew_limit $::env(MAX_SKEW)
set label "$mode $corner"

read_corner_liberty $corner
read_block
read_block_parasitics

set missing [missing_clock_trees $::env(CLOCK_PORTS)]
set ::clock_tree_built [expr {![llength $missing]}]
read_sdc $::env(SDC)
if {!$::clock_tree_built} {
    write_report $::env(REPORT) [list \
        "clock tree $label: the clocks are ideal, so insertion and skew are not measured" \
        "FAIL clock tree $label: no clock tree for [join $missing {, }]"]
    exit
}
set_propagated_clock [all_clocks]
open_held_gates

# insertion of a pin, midway between its early and late arrival, which cancels the derates
proc insertion {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late in {INF -INF} || $early in {INF -INF}} {
        return ""
    }
    expr {($late + $early) / 2}
}

proc spread {pins} {
    set times {}
    foreach pin $pins {
        set time [insertion $pin]
        if {$time ne ""} {
            lappend times [list $time [get_full_name $pin]]
        }
    }
    set times [lsort -real -index 0 $times]
    list [llength $times] [lindex $times 0] [lindex $times end]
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

set spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    incr spares [spare_flop [$pin instance]]
}

set lines [list "clock tree $label: $spares spare flops left out (spare_*, clock and data tied low)"]
set faults {}
foreach port $::env(CLOCK_PORTS) {
    set network [clock_network $port]
    set registers [dict keys [dict get $network registers]]
    lassign [spread $registers] timed first last
    if {!$timed} {
        lappend faults "$port reaches no register"
        continue
    }
    lassign $first low low_pin
    lassign $last high high_pin
    set skew [expr {$high - $low}]
    set line "clock tree $label $port: $timed registers [figure $low] to [figure $high] ps, skew [figure $skew] ps"
    puts "$port: earliest register $low_pin, latest $high_pin"
    if {$timed < [llength $registers]} {
        lappend faults "[expr {[llength $registers] - $timed}] registers of $port get no clock edge"
    }

    set memories [dict get $network memories]
    if {[llength $memories]} {
        lassign [spread $memories] count first last
        set line "$line; [llength $memories] SRAM clock pins [figure [lindex $first 0]] to [figure [lindex $last 0]] ps"
        if {$count < [llength $memories]} {
            lappend faults "[expr {[llength $memories] - $count}] SRAM clock pins of $port get no clock edge"
        } else {
            set high [expr {max($high, [lindex $last 0])}]
        }
    }

    # a slice's pin has no timing node of its own, so it is read at the first cells behind it
    set entries {}
    foreach slice_pin [dict get $network slices] {
        set slice [lindex [split [get_full_name $slice_pin] /] 0]
        set pins {}
        set connected [$slice_pin connected_pin_iterator]
        while {[$connected has_next]} {
            set pin [$connected next]
            if {[$pin is_leaf] && [$pin is_load] && [string match $slice/* [get_full_name $pin]]} {
                lappend pins $pin
            }
        }
        $connected finish
        lassign [spread $pins] count first
        if {$count} {
            lappend entries "$slice [figure [lindex $first 0]]"
        }
    }
    if {[llength $entries]} {
        set line "$line; slice clk pins [join [lsort $entries] {, }] ps"
    }
    lappend lines $line

    if {$high > $insertion_limit} {
        lappend faults "$port insertion [figure $high] ps is above $insertion_limit ps"
    }
    if {$skew > $skew_limit} {
        lappend faults "$port skew [figure $skew] ps is above $skew_limit ps"
    }
}

foreach fault $faults {
    lappend lines "FAIL clock tree $label: $fault"
}
if {![llength $faults]} {
    lappend lines "PASS clock tree $label"
}
write_report $::env(REPORT) $lines

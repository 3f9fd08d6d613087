# How far each layout stage's wire model puts hold slack from that of the extracted wires, which
# equals sign-off's (runs/vdsp_hold_recovery.rst). On one routed top, the hold slack of every
# register data and scan input under LIMIT ps is taken at the fast corner with the tree stage's
# placement estimate, with the route stage's global-route estimate and with extraction, in the
# flow's own session of both corners, and the differences are written as a table for
# checks/hold_estimates.py. A pin without a finite slack in one of them is left out and counted.
source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl

read_kit_corners
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
set_kit_rc
set_routing_layers -signal M2-M7 -clock M2-M7
set limit $::env(LIMIT)

set pins {}
foreach pin [all_registers -data_pins] {
    lappend pins $pin
}
if {![llength $pins]} {
    error "hold estimates: no register data pin"
}

proc hold_slacks {pins} {
    set found {}
    foreach pin $pins {
        set path [find_timing_paths -path_delay min -scenes fast -to $pin]
        if {![llength $path]} {
            lappend found NA
            continue
        }
        set slack [get_property $path slack]
        lappend found [expr {$slack in {INF -INF} ? "NA" : $slack}]
    }
    return $found
}

# the tree stage's estimate
set_wire_rc -clock -layers {M6 M5}
estimate_parasitics -placement
set placed [hold_slacks $pins]

# the route stage's estimate on global routes
set_kit_rc
global_route
estimate_parasitics -global_routing
set global [hold_slacks $pins]

# extraction
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
set extracted [hold_slacks $pins]

set out [open $::env(OUT) w]
puts $out [join {pin placement global extracted} \t]
set left 0
foreach pin $pins a $placed b $global c $extracted {
    if {"NA" in [list $a $b $c]} {
        incr left
        continue
    }
    if {$c >= $limit} continue
    puts $out [join [list [get_full_name $pin] [format %.2f $a] [format %.2f $b] [format %.2f $c]] \t]
}
close $out
puts "hold estimates: [llength $pins] register inputs, $left without a hold path in one of the three"

source checks/common.tcl
package require json

read_corner_liberty $::env(CORNER)
read_block
read_block_parasitics

set ::clock_tree_built [expr {![llength [missing_clock_trees $::env(CLOCK_PORTS)]]}]
read_sdc $::env(SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
read_vcd -scope $::env(SCOPE) $::env(VCD)

# share of the pins whose activity the dump gives
with_output_to_variable text { report_activity_annotation }
puts $text
set counts {}
foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
        dict set counts $origin $count
    }
}
set all [tcl::mathop::+ {*}[dict values $counts]]
set annotated [expr {[dict exists $counts vcd] ? [dict get $counts vcd] : 0}]

# standard cells are all but the macros and pads
with_output_to_variable text { report_power -format json -digits 6 }
set groups [json::json2dict $text]
proc milliwatts {groups name} {
    expr {1000.0 * [dict get $groups $name total]}
}
set cells [expr {[milliwatts $groups Total] - [milliwatts $groups Macro] - [milliwatts $groups Pad]}]

set out [open $::env(REPORT) w]
puts $out [format {{"cells_mw": %.4f, "liberty_macro_mw": %.4f, "annotated": %d, "pins": %d, "clocks": "%s"}} \
    $cells [milliwatts $groups Macro] $annotated $all [expr {$::clock_tree_built ? "propagated" : "ideal"}]]
close $out
report_power -digits 4

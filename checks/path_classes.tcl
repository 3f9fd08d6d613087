# Lists the worst path to every endpoint under SLACK_MAX ps, setup at the corner given, on the flat
# block (both netlists with their parasitics), for checks/path_classes.py to sort by class.
source checks/common.tcl

set corner $::env(CORNER)
read_corner_liberty $corner
read_block
read_block_parasitics
set missing [missing_clock_trees $::env(CLOCK_PORTS)]
if {[llength $missing]} {
    error "path classes: no clock tree for [join $missing {, }]"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
open_held_gates

# the worst slack first: a later search frees the paths found
set delay [dict get {setup max hold min} $::env(SIDE)]
set worst [worst_slack -$delay]
set paths [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max $::env(SLACK_MAX)]
set out [open $::env(OUT) w]
puts $out "# $::env(SIDE) at $corner, endpoints under $::env(SLACK_MAX) ps; worst slack $worst ps"
foreach path $paths {
    puts $out [join [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]] \t]
}
close $out
puts "path classes: [llength $paths] endpoints under $::env(SLACK_MAX) ps, worst $worst ps"

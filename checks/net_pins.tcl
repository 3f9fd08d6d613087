source checks/common.tcl

read_corner_liberty $::env(CORNER)
read_block

# every net with its leaf pins, then the SRAMs
set out [open $::env(NAMES) w]
foreach net [get_nets -hierarchical *] {
    set pins {}
    set members [$net pin_iterator]
    while {[$members has_next]} {
        set pin [$members next]
        if {[$pin is_leaf]} {
            lappend pins [get_full_name $pin]
        }
    }
    $members finish
    if {[llength $pins]} {
        puts $out "N [get_full_name $net]"
        foreach pin $pins {
            puts $out "P $pin"
        }
    }
}
foreach inst [get_cells -hierarchical *] {
    if {[$inst is_leaf] && [cell_kind $inst] eq "memory"} {
        puts $out "M [get_full_name $inst] [get_property $inst ref_name]"
    }
}
close $out

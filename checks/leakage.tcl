# Leakage of the standard cells at one corner, per level: the slice (one copy), the top's own cells
# and the block (the top with its four slices), in uW, and the LVT share of each level's cells
# with a timing view. The macros are left out. A cell without a leakage figure stops the run.
source checks/common.tcl

set corner $::env(CORNER)
read_corner_liberty $corner
read_block
set ::clock_tree_built 1
read_sdc $::env(SDC)
set scene [sta::cmd_scene]
set slice [lindex $::slices 0]
set sums [dict create slice 0.0 top 0.0 block 0.0]
set counts [dict create slice 0 top 0]
set lvt [dict create slice 0 top 0]
foreach inst [get_cells -hierarchical *] {
    if {![$inst is_leaf] || [$inst liberty_cell] eq "NULL" || [cell_kind $inst] eq "memory"} continue
    set name [get_full_name $inst]
    set level [level_of $name]
    set leakage [lindex [sta::instance_power $inst $scene] 2]
    if {$leakage eq ""} {
        error "leakage: no figure for $name"
    }
    dict set sums block [expr {[dict get $sums block] + $leakage}]
    if {$level eq "top" || $level eq $slice} {
        set key [expr {$level eq "top" ? "top" : "slice"}]
        dict set sums $key [expr {[dict get $sums $key] + $leakage}]
        dict incr counts $key
        if {[string match *_ASAP7_75t_L [get_property $inst ref_name]]} {
            dict incr lvt $key
        }
    }
}
set lines {}
foreach key {slice top block} {
    set line [format "leakage %s %s: %.3f uW" $corner $key [expr {1e6 * [dict get $sums $key]}]]
    if {$key ne "block"} {
        append line [format ", %d cells, LVT %.1f%%" [dict get $counts $key] \
            [expr {100.0 * [dict get $lvt $key] / [dict get $counts $key]}]]
    }
    lappend lines $line
}
write_report $::env(REPORT) $lines

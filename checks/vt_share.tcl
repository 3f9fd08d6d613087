source checks/common.tcl

set share_limit $::env(MAX_SHARE)

read_corner_liberty $::env(CORNER)
read_block

# Standard cells by level. Taps, fill and decap have no timing view and are counted apart. Spare
# cells and their tie cells (spare_*) are left out of the share, as they do no work until a change
# uses them and, being RVT, would only lower it.
set levels [concat top $::slices]
foreach level $levels {
    set cells($level) 0
    set fast($level) 0
    set physical($level) 0
    set physical_fast($level) 0
    set spares($level) 0
    set spares_fast($level) 0
}
foreach inst [get_cells -hierarchical *] {
    if {![$inst is_leaf] || [cell_kind $inst] eq "memory"} continue
    set level [level_of [get_full_name $inst]]
    set slvt [string match *_SL [get_property $inst ref_name]]
    if {[string match spare_* [get_name $inst]]} {
        incr spares($level)
        incr spares_fast($level) $slvt
    } elseif {[$inst liberty_cell] eq "NULL"} {
        incr physical($level)
        incr physical_fast($level) $slvt
    } else {
        incr cells($level)
        incr fast($level) $slvt
    }
}

proc figures {level} {
    list $::cells($level) $::fast($level) $::physical($level) $::physical_fast($level) $::spares($level) $::spares_fast($level)
}

set rows {}
set copies [lsort -unique [lmap slice $::slices { figures $slice }]]
if {[llength $copies] == 1} {
    lappend rows vdsp_slice {*}[lindex $copies 0]
} else {
    foreach slice $::slices {
        lappend rows "vdsp_slice $slice" {*}[figures $slice]
    }
}
lappend rows "vdsp_top (own)" {*}[figures top]
set total {0 0 0 0 0 0}
foreach level $levels {
    set total [lmap sum $total value [figures $level] {
        expr {$sum + $value}
    }]
}
lappend rows block {*}$total

set lines {}
set faults {}
foreach {name count slvt fill fill_slvt spare spare_slvt} $rows {
    set share [expr {$count ? double($slvt) / $count : 0.0}]
    set with_spares [expr {$count + $spare ? double($slvt + $spare_slvt) / ($count + $spare) : 0.0}]
    lappend lines [format "vt share %s: %d of %d standard cells SLVT, %.1f%% (taps, fill and decap apart: %d, %d SLVT)" \
        $name $slvt $count [expr {100 * $share}] $fill $fill_slvt]
    lappend lines [format "vt share %s: %d spare and tie cells left out (spare_*, %d SLVT), %.1f%% with them" \
        $name $spare $spare_slvt [expr {100 * $with_spares}]]
    if {$share > $share_limit} {
        lappend faults [format "FAIL vt share %s: %.1f%% is above %.1f%%" $name [expr {100 * $share}] [expr {100 * $share_limit}]]
    }
}
if {[llength $faults]} {
    lappend lines {*}$faults
} else {
    lappend lines "PASS vt share"
}
write_report $::env(REPORT) $lines

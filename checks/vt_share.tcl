source checks/common.tcl

set share_limit $::env(MAX_SHARE)

read_corner_liberty $::env(CORNER)
read_block

# standard cells by level; taps, fill and decap have no timing view and are counted apart
set levels [concat top $::slices]
foreach level $levels {
    set cells($level) 0
    set fast($level) 0
    set physical($level) 0
    set physical_fast($level) 0
}
foreach inst [get_cells -hierarchical *] {
    if {![$inst is_leaf] || [cell_kind $inst] eq "memory"} continue
    set level [level_of [get_full_name $inst]]
    set slvt [string match *_SL [get_property $inst ref_name]]
    if {[$inst liberty_cell] eq "NULL"} {
        incr physical($level)
        incr physical_fast($level) $slvt
    } else {
        incr cells($level)
        incr fast($level) $slvt
    }
}

set rows {}
set copies [lsort -unique [lmap slice $::slices { list $cells($slice) $fast($slice) $physical($slice) $physical_fast($slice) }]]
if {[llength $copies] == 1} {
    lappend rows vdsp_slice {*}[lindex $copies 0]
} else {
    foreach slice $::slices {
        lappend rows "vdsp_slice $slice" $cells($slice) $fast($slice) $physical($slice) $physical_fast($slice)
    }
}
lappend rows "vdsp_top (own)" $cells(top) $fast(top) $physical(top) $physical_fast(top)
set total {0 0 0 0}
foreach level $levels {
    set total [lmap sum $total value [list $cells($level) $fast($level) $physical($level) $physical_fast($level)] {
        expr {$sum + $value}
    }]
}
lappend rows block {*}$total

set lines {}
set faults {}
foreach {name count slvt fill fill_slvt} $rows {
    set share [expr {$count ? double($slvt) / $count : 0.0}]
    lappend lines [format "vt share %s: %d of %d standard cells SLVT, %.1f%% (taps, fill and decap apart: %d, %d SLVT)" \
        $name $slvt $count [expr {100 * $share}] $fill $fill_slvt]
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

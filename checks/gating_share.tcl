source checks/common.tcl

set share_limit $::env(MIN_SHARE)

read_corner_liberty $::env(CORNER)
read_block

# registers behind a clock gate, by the clock network of each port
foreach port $::env(CLOCK_PORTS) {
    foreach {pin through_gate} [dict get [clock_network $port] registers] {
        set behind($pin) $through_gate
    }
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

# flops by level, SRAMs and spares aside
set levels [concat top $::slices]
foreach level $levels {
    set spares($level) 0
    set flops($level) 0
    set gated($level) 0
    set unreached($level) 0
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[cell_kind [$pin instance]] eq "memory"} continue
    set level [level_of [get_full_name $pin]]
    if {[spare_flop [$pin instance]]} {
        incr spares($level)
        continue
    }
    incr flops($level)
    if {![info exists behind($pin)]} {
        incr unreached($level)
    } elseif {$behind($pin)} {
        incr gated($level)
    }
}

proc share_line {name flops gated unreached} {
    set share [expr {$flops ? double($gated) / $flops : 0.0}]
    set line [format "gating share %s: %d of %d flops behind clock gates, %.1f%%" $name $gated $flops [expr {100 * $share}]]
    if {$unreached} {
        append line ", $unreached on no clock port"
    }
    list $line $share
}

set rows {}
set copies [lsort -unique [lmap slice $::slices { list $flops($slice) $gated($slice) $unreached($slice) }]]
if {[llength $copies] == 1} {
    lappend rows vdsp_slice {*}[lindex $copies 0]
} else {
    foreach slice $::slices {
        lappend rows "vdsp_slice $slice" $flops($slice) $gated($slice) $unreached($slice)
    }
}
lappend rows "vdsp_top (own)" $flops(top) $gated(top) $unreached(top)
set total {0 0 0}
foreach level $levels {
    set total [lmap sum $total value [list $flops($level) $gated($level) $unreached($level)] {
        expr {$sum + $value}
    }]
}
lappend rows "block" {*}$total

set spare_counts [lmap level $levels {set spares($level)}]
set lines [list "gating share: [tcl::mathop::+ {*}$spare_counts] spare flops left out (spare_*, clock and data tied low),\
    [join $spare_counts { + }] in [join $levels { + }]"]
set faults {}
foreach {name count behind_gates unreached_count} $rows {
    lassign [share_line $name $count $behind_gates $unreached_count] line share
    lappend lines $line
    if {$share < $share_limit} {
        lappend faults [format "FAIL gating share %s: %.1f%% is below %.1f%%" $name [expr {100 * $share}] [expr {100 * $share_limit}]]
    }
}
if {[llength $faults]} {
    lappend lines {*}$faults
} else {
    lappend lines "PASS gating share"
}
write_report $::env(REPORT) $lines

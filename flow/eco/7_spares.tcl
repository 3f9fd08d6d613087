source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl

set build $::env(BUILD)
read_kit_corners
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_kit_rc
set_kit_dont_use
set_routing_layers -signal M2-M7 -clock M2-M7

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(ECO_REACH) * $dbu)}]

# the plan: gates of the spare kinds, their nets, and the pins to connect
set gates {}
set new_nets {}
set connections {}
set source [open $::env(ECO_PLAN)]
foreach line [split [read $source] \n] {
    switch -- [lindex $line 0] {
        spare { lappend gates [lindex $line 1] [lindex $line 2] }
        net { lappend new_nets [lindex $line 1] }
        pin { lappend connections [lrange $line 1 3] }
    }
}
close $source

# every start cell with its master, place and status, to prove afterwards that none changed
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A spare is free while every input still hangs on a tie cell.
proc is_free_spare {inst} {
    foreach term [$inst getITerms] {
        if {![$term isInputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            return 0
        }
    }
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

set free {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_([a-z]+)[0-9]+$} [$inst getName] -> kind] && [is_free_spare $inst]} {
        dict lappend free $kind $inst
    }
}
dict for {kind insts} $free {
    puts "spares: [llength $insts] free $kind"
}

# The gates are drawn from the free spares nearest the registers whose inputs change, within
# reach. A kind that no spare within reach offers stops the ECO.
set points {}
foreach connection $connections {
    lassign $connection name pin reference
    if {[dict exists $gates $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "the layout has no $name"
    }
    lappend points $inst
}
if {![llength $points]} {
    error "the plan changes no register input"
}
set sum_x 0
set sum_y 0
foreach inst $points {
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
}
set anchor [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
puts [format "spares: drawn from around %.2f %.2f um, the mean of %d changed registers, within %.1f um" \
    [expr {[lindex $anchor 0] / double($dbu)}] [expr {[lindex $anchor 1] / double($dbu)}] [llength $points] \
    [expr {$reach / double($dbu)}]]

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set chosen {}
set used {}
foreach {gate kind} $gates {
    set best ""
    if {[dict exists $free $kind]} {
        foreach inst [dict get $free $kind] {
            if {[dict exists $used [$inst getName]]} continue
            set gap [distance [center $inst] $anchor]
            if {$gap <= $reach && ($best eq "" || $gap < $best_gap)} {
                set best $inst
                set best_gap $gap
            }
        }
    }
    if {$best eq ""} {
        set count [llength [lmap {g k} $gates {expr {$k eq $kind ? $g : [continue]}}]]
        error "the change needs $count $kind spares, and no free $kind spare is left within\
            [expr {$reach / double($dbu)}] um of the changed registers"
    }
    dict set chosen $gate $best
    dict set used [$best getName] $gate
    puts [format "spares: %s (%s) is %s at %.1f um" $gate $kind [$best getName] [expr {$best_gap / double($dbu)}]]
}

# Routes are updated incrementally, so the session of edits opens before the first edit.
global_route -start_incremental

foreach name $new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "net $name is already in the layout"
    }
    odb::dbNet_create $block $name
}

# The edge of a cone is the net that an existing pin drives in the layout. A port is taken
# behind its port buffer.
proc net_of {reference} {
    set block $::block
    if {[regexp {^pin:(.*)/([^/]+)$} $reference -> name pin]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "the layout has no $name"
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block eco_[string map {. _ $ _ [ _ ] _} $name]_$pin]
            [$inst findITerm $pin] connect $net
        }
        return $net
    }
    if {[regexp {^port:(.*)$} $reference -> name]} {
        set net [[$block findBTerm $name] getNet]
        set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
        return $net
    }
    set net [$block findNet $reference]
    if {$net eq "NULL"} {
        error "no net $reference"
    }
    return $net
}

# The spares and their tie nets are dont_touch against repair, which also bars the edits, so
# that is lifted on the spares in use and set again on them afterwards.
dict for {gate inst} $chosen {
    $inst setDoNotTouch 0
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            [$term getNet] setDoNotTouch 0
        }
    }
}

set touched {}
proc join_pin {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        lappend ::touched [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched [$net getName]
}

foreach connection $connections {
    lassign $connection name pin reference
    if {[dict exists $chosen $name]} {
        set inst [dict get $chosen $name]
    } else {
        set inst [$block findInst $name]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    join_pin $iterm [net_of $reference]
}

# every input of a used spare is now driven by the logic
dict for {gate inst} $chosen {
    $inst setDoNotTouch 1
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [string match spare_*_lo [[$term getNet] getName]]} {
            error "[$inst getName] pin [[$term getMTerm] getName] is still tied"
        }
    }
}

# no cell added, removed, moved, resized or changed in status
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        error "$name was added"
    }
    lassign [dict get $start_cells $name] master location status
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getPlacementStatus] ne $status} {
        error "$name changed: $master $location $status"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    error "cells were removed"
}

set out [open $build/7_spares_used.txt w]
dict for {gate inst} $chosen {
    puts $out "[$inst getName] $gate"
}
close $out
write_db $build/7_1_netlist.odb

# incremental route of the touched nets
set touched [lsort -unique $touched]
set rerouted 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "route: [llength $touched] nets touched, $rerouted of them had wires"
set out [open $build/7_touched_nets.txt w]
puts $out [join $touched \n]
close $out
global_route -end_incremental
detailed_route -output_drc $build/7_3_route.drc.rpt

write_db $build/7_3_route.odb

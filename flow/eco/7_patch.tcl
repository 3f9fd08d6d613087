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

# the patch: new registers, copied gates and nets, and the pins to connect
set registers {}
set clock_twins {}
set cells {}
set new_nets {}
set connections {}
set source [open $::env(ECO_CONES)]
foreach line [split [read $source] \n] {
    switch -- [lindex $line 0] {
        register { lappend registers [lindex $line 1] [lindex $line 2] }
        clock { dict set clock_twins [lindex $line 1] [lrange $line 2 end] }
        cell { lappend cells [lindex $line 1] [lindex $line 2] }
        net { lappend new_nets [lindex $line 1] }
        pin { lappend connections [lrange $line 1 3] }
    }
}
close $source

# every start cell, with its place and status, to prove afterwards that none moved
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}

# Routes are updated incrementally, so the session of edits opens before the first edit.
global_route -start_incremental

# cells and nets
# The new registers are the scan twins of the synthesized flops, as the scan swap makes them.
# Their names escape brackets as the names read from the netlist do, so that DEF does not take
# a register's index for a bus bit.
proc create_inst {name master} {
    if {[$::block findInst $name] ne "NULL"} {
        error "$name is already in the layout"
    }
    set found [$::db findMaster $master]
    if {$found eq "NULL"} {
        error "no cell $master for $name"
    }
    odb::dbInst_create $::block $found [string map {[ \\[ ] \\]} $name]
}

set new_cells {}
set is_new {}
foreach {name master} $registers {
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} $master -> size suffix]} {
        error "$name ($master) has no scan twin"
    }
    lappend new_cells [create_inst $name SDFH${size}$suffix]
}
foreach {name master} $cells {
    lappend new_cells [create_inst $name $master]
}
foreach inst $new_cells {
    dict set is_new [$inst getName] 1
}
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

set old_drivers {}
foreach connection $connections {
    lassign $connection name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "the layout has no $name"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL" && ![dict exists $is_new $name]} {
        lappend old_drivers [$iterm getNet]
    }
    join_pin $iterm [net_of $reference]
}

# Gates that fed only the old inputs of the changed registers now feed nothing. They stay,
# since a removed cell would change the frozen placement.
proc dead_cells {nets} {
    set dead {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set driver ""
        set live 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } elseif {![dict exists $dead [[$term getInst] getName]]} {
                set live 1
            }
        }
        if {$live || [llength [$net getBTerms]] || $driver eq "" || [dict exists $dead [$driver getName]]} continue
        if {[[$driver getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$driver getMaster] getName]]} continue
        set outputs [lmap term [$driver getITerms] { expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? [$term getNet] : [continue]} }]
        if {[llength $outputs] > 1} continue
        dict set dead [$driver getName] [[$driver getMaster] getName]
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend nets [$term getNet]
            }
        }
    }
    return $dead
}
set dead [dead_cells $old_drivers]
puts "patch: [expr {[llength $registers] / 2}] registers and [expr {[llength $cells] / 2}] gates added,\
    [llength $connections] pins joined; [dict size $dead] start cells left without a load"
dict for {name master} $dead {
    puts "  unloaded: $name $master"
}

# placement targets
# Each new cell is drawn to the mean place of the cells that its signal nets reach, over a few
# rounds, so that a cone lies between its edge registers and the register that it feeds. Nets
# of high fanout do not pull.
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set neighbours {}
set anchors {}
foreach inst $new_cells {
    set near {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend near [$other getInst]
            }
        }
    }
    dict set neighbours $inst [lsort -unique $near]
    foreach other [lsort -unique $near] {
        if {![dict exists $is_new [$other getName]]} {
            lappend anchors {*}[center $other]
        }
    }
}
set sum_x 0.0
set sum_y 0.0
foreach {x y} $anchors {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set middle [list [expr {$sum_x / ([llength $anchors] / 2)}] [expr {$sum_y / ([llength $anchors] / 2)}]]

set targets {}
foreach inst $new_cells {
    dict set targets $inst $middle
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach other [dict get $neighbours $inst] {
            if {[dict exists $targets $other]} {
                lassign [dict get $targets $other] x y
            } else {
                lassign [center $other] x y
            }
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs]} {
            dict set targets $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}

# clock, scan enable and scan chain of the new registers
# Each new register joins the leaf net of the nearest register of its module on the same clock,
# and takes its scan enable from the same register. The new registers are stitched in one run
# into the chain of the register of their module nearest to them, right after it.
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc nearest {names xy} {
    set best ""
    foreach name $names {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} continue
        set gap [distance [center $inst] $xy]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "none of [llength $names] registers is in the layout"
    }
    return $best
}

set new_registers {}
set twins {}
foreach {name master} $registers {
    set inst [$block findInst $name]
    lappend new_registers $inst
    set twin [nearest [dict get $clock_twins $name] [dict get $targets $inst]]
    join_pin [$inst findITerm CLK] [[$twin findITerm CLK] getNet]
    join_pin [$inst findITerm SE] [[$twin findITerm SE] getNet]
    lappend twins {*}[dict get $clock_twins $name]
    puts "clock: $name on [[[$twin findITerm CLK] getNet] getName] beside [$twin getName]"
}

# the scan pin that follows a register in its chain, behind any buffers
proc chain_successor {inst} {
    set found {}
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set cell [$term getInst]
            set master [[$cell getMaster] getName]
            if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
                lappend found $term
            } elseif {[string match scan_out_gate_* [$cell getName]]} {
                lappend found $term
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                lappend nets [[$cell findITerm Y] getNet]
            }
        }
    }
    if {[llength $found] != 1} {
        error "the chain after [$inst getName] has [llength $found] successors"
    }
    return [lindex $found 0]
}

if {[llength $new_registers]} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $new_registers {
        lassign [dict get $targets $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $new_registers]
    set anchor [nearest [lsort -unique $twins] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
    set successor [chain_successor $anchor]
    set net [$successor getNet]
    set order [lsort -command {apply {{a b} {
        expr {[distance [center $::anchor] [dict get $::targets $a]] < [distance [center $::anchor] [dict get $::targets $b]] ? -1 : 1}
    }}} $new_registers]
    foreach inst $order {
        join_pin [$inst findITerm SI] $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block eco_[$inst getId]_scan_qn]
            [$inst findITerm QN] connect $net
        }
    }
    join_pin $successor $net
    puts "scan: [llength $order] registers after [$anchor getName], before [[$successor getInst] getName]"
}
global_connect

write_db $build/7_1_netlist.odb

# placement
# Fillers are taken out around the targets, the new cells are legalized with every start cell
# locked, and the start cells get their status back.
set window [expr {round(4.0 * $dbu)}]
set boxes {}
foreach inst $new_cells {
    lassign [dict get $targets $inst] x y
    lappend boxes [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
}
set low_x [tcl::mathfunc::min {*}[lmap area $boxes { lindex $area 0 }]]
set low_y [tcl::mathfunc::min {*}[lmap area $boxes { lindex $area 1 }]]
set high_x [tcl::mathfunc::max {*}[lmap area $boxes { lindex $area 2 }]]
set high_y [tcl::mathfunc::max {*}[lmap area $boxes { lindex $area 3 }]]
set removed {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $low_x || [$box xMin] > $high_x || [$box yMax] < $low_y || [$box yMin] > $high_y} continue
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            lappend removed $inst
            break
        }
    }
}
set fillers {}
foreach inst $removed {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $new_cells {
    lassign [dict get $targets $inst] x y
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {round(($x - $width / 2.0) / $site_width) * $site_width}] \
        [expr {round($y / $row_height) * $row_height}]
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] ni {FIXED FIRM COVER LOCKED}} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        lassign [dict get $start_cells $name] location status
        $inst setPlacementStatus $status
        if {[$inst getLocation] ne $location} {
            error "$name moved from $location to [$inst getLocation]"
        }
    }
}

# the fillers that no new cell covers go back in place
set covered {}
foreach filler $fillers {
    lassign $filler name master location orient
    lassign $location x y
    set master [$db findMaster $master]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set free 1
    foreach inst $new_cells {
        set box [$inst getBBox]
        if {$x < [$box xMax] && [$box xMin] < $x1 && $y < [$box yMax] && [$box yMin] < $y1} {
            set free 0
            break
        }
    }
    if {$free} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    } else {
        lappend covered $name
    }
}
global_connect
puts "placement: [llength $covered] fillers under new cells left out, [expr {[llength $fillers] - [llength $covered]}] put back"
check_placement -verbose

set moves {}
foreach inst $new_cells {
    lassign [dict get $targets $inst] x y
    lassign [center $inst] cx cy
    lappend moves [expr {(abs($cx - $x) + abs($cy - $y)) / $dbu}]
}
puts [format "placement: %d new cells, largest move from target %.2f um" [llength $new_cells] \
    [tcl::mathfunc::max {*}$moves]]
write_db $build/7_2_place.odb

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

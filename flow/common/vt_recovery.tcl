# Leakage recovery on a routed layout: LVT cells go back to RVT where every path through them keeps
# the setup slack that the stage aims at, at the slow corner. An LVT cell and its RVT twin share
# footprint and pins, so a swap needs no new wires. Cells of the clock network, cells that repair may
# not touch and cells without a twin keep their flavour, and with keep_ports so do the cells on the
# worst path from an input port or to an output port, whose delays the block's timing view gives.
#
# A pass swaps every candidate whose worst setup slack exceeds the aim by more than a guess of what
# the swap costs (cost ps). Then, worst path first, the swapped cells on each path below the aim go
# back to LVT, those with the longest delay first, until the path's shortfall is made up at a
# quarter of their delay each, and the layout is timed again, until no path is below the aim. Later
# passes guess less. Where the layout already has a path below the aim, that path's slack is the
# floor instead. Returns the number of cells swapped for good.
proc vt_clock_cell {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    string match ICG* [[$inst getMaster] getName]
}

proc vt_pin_slack {inst} {
    set worst 1e30
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        set slack [get_property [sta::db_to_sta_pin $term] slack_max]
        if {$slack ne "" && $slack ni {INF -INF} && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc vt_worst_setup {} {
    with_output_to_variable text { report_worst_slack -max -digits 3 }
    lindex $text end
}

proc vt_twin {inst flavour} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base]} {
        return NULL
    }
    [ord::get_db] findMaster ${base}_ASAP7_75t_$flavour
}

# the swapped cells on a path with the delay of each, longest first
proc vt_swapped_on {path swapped} {
    set block [ord::get_db_block]
    set found {}
    set previous ""
    foreach point [get_property $path points] {
        set arrival [get_property $point arrival]
        set term [sta::sta_to_db_pin [get_property $point pin]]
        if {$term ne "NULL" && $term ne ""} {
            set inst [$term getInst]
            # the launch register's delay counts from its clock pin
            if {$previous eq "" && [$inst findITerm CLK] ne "NULL"} {
                set previous [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_max_rise]
            }
            if {$previous ne "" && [dict exists $swapped [$inst getName]]
                    && [string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
                lappend found [list [expr {$arrival - $previous}] $inst]
            }
        }
        set previous $arrival
    }
    lsort -real -decreasing -index 0 $found
}

# The cells on paths from the data inputs and to the outputs, the launching and capturing
# registers with them, whose delays a hardened block's timing view gives its parent.
proc vt_port_cells {} {
    set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {
        expr {[get_property $port is_clock] ? "" : [get_full_name $port]}}] ""]
    set cells [get_fanin -to [all_outputs] -flat -only_cells]
    lappend cells {*}[get_fanout -from [get_ports $inputs] -flat -only_cells]
    set names {}
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && $inst ne ""} {
            dict set names [$inst getName] 1
        }
    }
    return $names
}

proc recover_vt {aim costs {keep_ports 0}} {
    set block [ord::get_db_block]
    set kept 0
    set port_cells [expr {$keep_ports ? [vt_port_cells] : {}}]
    puts "Vt recovery: [dict size $port_cells] cells on port paths keep their flavour"
    # where some path is already below the aim, no path may fall below it
    set floor [expr {min($aim, [vt_worst_setup])}]
    foreach cost $costs {
        set swapped {}
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![string match *_ASAP7_75t_L $master] || [$inst isDoNotTouch] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
            if {[vt_twin $inst R] eq "NULL" || [vt_clock_cell $inst]} continue
            if {[vt_pin_slack $inst] >= $aim + $cost && ![dict exists $port_cells [$inst getName]]} {
                dict set swapped [$inst getName] $inst
            }
        }
        dict for {name inst} $swapped {
            $inst swapMaster [vt_twin $inst R]
        }
        set back 0
        for {set round 0} {$round < 500} {incr round} {
            set paths [find_timing_paths -path_delay max -scenes slow -slack_max [expr {$floor - 0.001}] \
                -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
            if {![llength $paths]} break
            set changed 0
            foreach path $paths {
                set need [expr {$floor - [get_property $path slack]}]
                foreach entry [vt_swapped_on $path $swapped] {
                    if {$need <= 0} break
                    lassign $entry delay inst
                    $inst swapMaster [vt_twin $inst L]
                    dict unset swapped [$inst getName]
                    set need [expr {$need - 0.25 * $delay}]
                    incr back
                    incr changed
                }
            }
            if {!$changed} {
                puts [format "Vt recovery: %d paths below %.1f ps hold no swapped cell, worst %.1f ps" \
                    [llength $paths] $floor [get_property [lindex $paths 0] slack]]
                break
            }
        }
        incr kept [dict size $swapped]
        puts [format "Vt recovery, guess %s ps: %d LVT cells to RVT, %d swapped back, worst setup %.1f ps (aim %s)" \
            $cost [expr {[dict size $swapped] + $back}] $back [vt_worst_setup] $aim]
    }
    return $kept
}

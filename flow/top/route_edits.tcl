# Edits on the routed layout. Cells that are new or moved after the edit lose the wires of
# their nets, which the incremental global route and detailed_route then lay again.
proc placement_snapshot {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    return $places
}
proc reroute_after {before nets {drc_report ""}} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
            foreach term [$inst getITerms] {
                if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
                    lappend nets [[$term getNet] getName]
                }
            }
        }
    }
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    if {$drc_report eq ""} {
        set drc_report $::build/6_route.drc.rpt
    }
    detailed_route -output_drc $drc_report
}

proc worst_slack {kind} {
    with_output_to_variable text { report_worst_slack -$kind -digits 3 }
    lindex $text end
}

# Hold buffers that a later setup repair made redundant. A routed round repairs hold before its
# second setup repair, which can lengthen the same paths, so a hold buffer may end with far more
# hold slack than its own delay on a path that setup needs. Such a buffer comes out where the
# worst hold path through it keeps the margin without the buffer's delay, one at a time, and only
# on paths with less than setup_limit ps of setup slack.
proc buffer_delay {path inst} {
    set in ""
    set out ""
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {$pin eq "[$inst getName]/A"} {
            set in [get_property $point arrival]
        } elseif {$pin eq "[$inst getName]/Y"} {
            set out [get_property $point arrival]
        }
    }
    if {$in eq "" || $out eq ""} {
        return ""
    }
    expr {$out - $in}
}
proc trim_hold_buffers {setup_limit margin} {
    set block [ord::get_db_block]
    set removed {}
    set nets {}
    foreach cell [get_cells -quiet hold*] {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst isDoNotTouch] || [llength [[[$inst findITerm A] getNet] getBTerms]]} continue
        set pin [get_pins [$inst getName]/Y]
        set setup [find_timing_paths -path_delay max -scenes slow -through $pin]
        if {![llength $setup] || [get_property $setup slack] >= $setup_limit} continue
        set hold [find_timing_paths -path_delay min -scenes fast -through $pin]
        if {![llength $hold]} continue
        set delay [buffer_delay $hold $inst]
        if {$delay eq "" || [get_property $hold slack] - $delay < $margin} continue
        puts [format "hold buffer %s out: hold %.1f ps with %.1f ps of its own, setup %.1f ps" [$inst getName] \
            [get_property $hold slack] $delay [get_property $setup slack]]
        lappend nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
        lappend removed [$inst getName]
        remove_buffers [get_cells [$inst getName]]
    }
    puts "hold buffers taken out as redundant: [llength $removed]"
    return $nets
}

# Hold buffers that the routed wires do not need. Hold was repaired on estimates at the tree stage
# and on global routes, and a buffer sized there may leave a path far more hold slack on extracted
# wires than the margin asks for. Every hold buffer comes out, one at a time, where the worst hold
# path through it keeps the margin without the buffer's own delay at both corners, whatever its
# setup slack; the buffers of a port's net stay. A path from an input port keeps port_margin ps
# more, since its hold slack depends on the budgets' reference register, which sign-off picks in
# a session of its own. Returns the nets to route again.
proc recover_hold_buffers {margin {port_margin 0}} {
    set block [ord::get_db_block]
    set removed 0
    set nets {}
    foreach cell [get_cells -quiet hold*] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [llength [[[$inst findITerm A] getNet] getBTerms]]} continue
        set pin [get_pins [$inst getName]/Y]
        set keeps 1
        foreach scene {fast slow} {
            set hold [find_timing_paths -path_delay min -scenes $scene -through $pin]
            if {![llength $hold]} {
                set keeps 0
                break
            }
            set delay [buffer_delay $hold $inst]
            set keep $margin
            if {[sta::sta_to_db_pin [get_property $hold startpoint]] in {"" NULL}} {
                set keep [expr {$margin + $port_margin}]
            }
            if {$delay eq "" || [get_property $hold slack] - $delay < $keep} {
                set keeps 0
                break
            }
        }
        if {!$keeps} continue
        lappend nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
        remove_buffers [get_cells [$inst getName]]
        incr removed
    }
    puts "hold buffers taken out as more than the routed wires need: $removed"
    return $nets
}

# Clock slew at the registers. Sign-off bounds the slew at register clock pins at TT (60 ps), where
# the slow corner reads about 1.5 times as much (90.8 ps at SS for 60.7 ps at TT on the base grade's
# first layout of release 2.1). Each clock buffer that drives a register clock pin with more than
# limit ps at the slow corner takes the next size of its flavour. Returns the nets to route again.
proc upsize_slow_clock_drivers {limit} {
    set sizes {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
    set drivers {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $limit} continue
        set term [sta::sta_to_db_pin $pin]
        if {$term in {"" NULL}} continue
        foreach other [[$term getNet] getITerms] {
            if {[$other isOutputSignal]} {
                dict set drivers [[$other getInst] getName] [$other getInst]
            }
        }
    }
    set nets {}
    dict for {name inst} $drivers {
        set master [[$inst getMaster] getName]
        if {![regexp {^BUFx([0-9a-z]+)_ASAP7_75t_([LR])$} $master -> size vt]} {
            puts "clock slew: $name ($master) is no buffer and keeps its size"
            continue
        }
        set next [lindex $sizes [expr {[lsearch -exact $sizes $size] + 1}]]
        if {$next eq ""} continue
        $inst swapMaster [[ord::get_db] findMaster BUFx${next}_ASAP7_75t_$vt]
        puts "clock slew: $name from $master to BUFx${next}_ASAP7_75t_$vt"
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
                lappend nets [[$term getNet] getName]
            }
        }
    }
    return $nets
}

# Reads an SDC and fails where a query in it matches nothing. OpenSTA only warns there, and the
# constraint is then silently lost.
proc read_sdc_strict {file} {
    set ::sdc_misses {}
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$command ::strict_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::strict_COMMAND {*}$args]
            if {![llength $found] && "-quiet" ni $args && "-of_objects" ni $args} {
                lappend ::sdc_misses "COMMAND $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$command {}
        rename ::strict_$command ::$command
    }
    if {$failed} {
        error $message
    }
    if {[llength $::sdc_misses]} {
        error "$file: [join $::sdc_misses {; }] matched nothing"
    }
}

proc check_constrained {} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    }
    if {[string trim $text] ne ""} {
        puts $text
        error "timing checks are not clean"
    }
}

# macro placement
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $corners x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach value [lrange $corners 0 1] {
            if {$value % $grid} {
                lappend faults "$name is off the manufacturing grid"
                break
            }
        }
        foreach {other x2 y2 x3 y3} $boxes {
            if {$x0 < $x3 && $x2 < $x1 && $y0 < $y3 && $y2 < $y1} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name {*}$corners
    }
    if {[llength $faults]} {
        error "macro placement: [join $faults {; }]"
    }
}

# Before legal placement the rails cannot reach the cells, so only the macros and the grid are
# traced then.
proc check_supplies {{placed 1}} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            if {$placed} {
                check_power_grid -net [$net getName]
            } else {
                check_power_grid -net [$net getName] -floorplanning
            }
        }
    }
}

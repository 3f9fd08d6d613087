# Lists every hold buffer of the top and of one slice copy on the flat block (both netlists with their
# parasitics), one corner and mode a session, for checks/hold_classes.py to sort by class. A hold
# buffer is a cell named hold* (repair's name for the buffers and delay cells that it inserts for
# hold). Each buffer is followed back through other hold buffers to the pin that drives its chain
# and forward to the pins that it pads. For every padded pin the session writes the worst hold path
# through it: its slack, its start and end, the clock arrivals of launch and capture and the clock
# cell where their clock paths part, with the number of clock cells between it and the capture
# register (0: both hang on one leaf). With a dump given, it writes each buffer's power too.
source checks/common.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
read_corner_liberty $corner
read_block
read_block_parasitics
set missing [missing_clock_trees $::env(CLOCK_PORTS)]
if {[llength $missing]} {
    error "hold classes: no clock tree for [join $missing {, }]"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
open_held_gates
set slice_copy [lindex $::slices 0]

proc is_hold {inst} {
    string match hold* [lindex [split [get_full_name $inst] /] end]
}

# hold buffers of the top and of the first slice copy
set buffers {}
foreach inst [get_cells -hierarchical hold*] {
    if {![$inst is_leaf]} continue
    set level [level_of [get_full_name $inst]]
    if {$level eq "top" || $level eq $slice_copy} {
        lappend buffers $inst
    }
}
if {![llength $buffers]} {
    error "hold classes: no hold buffer found"
}

proc pin_of {inst direction} {
    set pins [get_pins -of_objects $inst -filter "direction == $direction"]
    if {[llength $pins] != 1} {
        error "hold classes: [get_full_name $inst] has [llength $pins] $direction pins"
    }
    return [lindex $pins 0]
}

# the driver of a net's pin: a leaf output pin or a port
proc driver_of {pin} {
    set iterator [$pin connected_pin_iterator]
    set found ""
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_leaf] && [$other is_driver]} {
            set found $other
        }
    }
    $iterator finish
    if {$found eq ""} {
        set net [$pin net]
        if {$net ne "NULL"} {
            set ports [get_ports -quiet -of_objects [get_nets [get_full_name $net]]]
            if {[llength $ports]} {
                set found [lindex $ports 0]
            }
        }
    }
    return $found
}

# the leaf loads of a driver pin, and the ports and hierarchical slice pins on its net
proc loads_of {pin} {
    set found {}
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other eq $pin} continue
        if {[$other is_leaf] && [$other is_load]} {
            lappend found $other
        } elseif {![$other is_leaf]} {
            # a slice's pin, kept to name the crossing
            set name [get_full_name $other]
            if {[lindex [split $name /] 0] in $::slices && [llength [split $name /]] == 2
                    && [$other is_load]} {
                lappend found $other
            }
        }
    }
    $iterator finish
    set net [$pin net]
    if {$net ne "NULL"} {
        foreach port [get_ports -quiet -of_objects [get_nets [get_full_name $net]]] {
            if {[get_property $port direction] eq "output"} {
                lappend found $port
            }
        }
    }
    return $found
}

proc head_of {inst} {
    set steps 0
    while {[is_hold $inst]} {
        set driver [driver_of [pin_of $inst input]]
        if {$driver eq ""} {
            error "hold classes: [get_full_name $inst] has no driver"
        }
        if {[catch {$driver instance} driver_inst]} {
            return $driver
        }
        if {![is_hold $driver_inst]} {
            return $driver
        }
        set inst $driver_inst
        if {[incr steps] > 100} {
            error "hold classes: a loop of hold buffers at [get_full_name $inst]"
        }
    }
}

proc sinks_of {inst} {
    set sinks {}
    set queue [list [pin_of $inst output]]
    while {[llength $queue]} {
        set queue [lassign $queue driver]
        foreach load [loads_of $driver] {
            if {![catch {$load instance} load_inst] && $load_inst ne "NULL" && [$load is_leaf]
                    && [is_hold $load_inst]} {
                lappend queue [pin_of $load_inst output]
            } else {
                lappend sinks $load
            }
        }
    }
    return $sinks
}

# the clock nets from a register's clock pin back to the port
proc clock_trail {pin} {
    set trail {}
    set current $pin
    for {set depth 0} {$depth < 60} {incr depth} {
        set net [$current net]
        if {$net eq "NULL"} break
        set driver [driver_of $current]
        if {$driver eq ""} break
        lappend trail [get_full_name $driver]
        if {[catch {$driver instance} inst] || $inst eq "NULL" || ![$driver is_leaf]} break
        set next ""
        foreach name {A CLK} {
            set candidate [$inst find_pin $name]
            if {$candidate ne "NULL"} {
                set next $candidate
                break
            }
        }
        if {$next eq ""} break
        set current $next
    }
    return $trail
}

proc clock_pin_of {point} {
    if {[catch {$point instance} inst] || $inst eq "NULL"} {
        return ""
    }
    foreach name {CLK clk} {
        set pin [$inst find_pin $name]
        if {$pin ne "NULL"} {
            return $pin
        }
    }
    return ""
}

# launch clocks early and capture clocks late, as a hold check takes them
proc arrival {pin side} {
    if {$pin eq ""} {
        return NA
    }
    set value [get_property $pin arrival_${side}_rise]
    if {$value in {INF -INF}} {
        return NA
    }
    format %.1f $value
}

proc parting {launch capture} {
    if {$launch eq "" || $capture eq ""} {
        return NA
    }
    set capture_trail [clock_trail $capture]
    foreach driver [clock_trail $launch] {
        set depth [lsearch -exact $capture_trail $driver]
        if {$depth >= 0} {
            return $driver:$depth
        }
    }
    return none
}

# A/Y delay of a buffer at this corner, the slower edge
proc buffer_delay {inst} {
    set in [pin_of $inst input]
    set out [pin_of $inst output]
    set rise [get_property $out arrival_min_rise]
    set fall [get_property $out arrival_min_fall]
    set in_rise [get_property $in arrival_min_rise]
    set in_fall [get_property $in arrival_min_fall]
    if {"INF" in [list $rise $fall $in_rise $in_fall] || "-INF" in [list $rise $fall $in_rise $in_fall]} {
        return NA
    }
    format %.2f [expr {max($rise - $in_rise, $fall - $in_fall)}]
}

if {[info exists ::env(VCD)] && $::env(VCD) ne ""} {
    read_vcd -scope $::env(SCOPE) $::env(VCD)
}
proc buffer_power {inst} {
    if {![info exists ::env(VCD)] || $::env(VCD) eq ""} {
        return [list NA NA]
    }
    # internal, switching, leakage, total in W
    set figures [sta::instance_power $inst [sta::cmd_scene]]
    lassign $figures internal switching leakage total
    list [format %.4e [expr {$internal + $switching}]] [format %.4e $leakage]
}

set out [open $::env(OUT) w]
puts $out [join {level buffer master area delay dynamic_w leakage_w head sinks} \t]
set sink_set {}
foreach inst $buffers {
    set name [get_full_name $inst]
    set head [head_of $inst]
    set sinks [sinks_of $inst]
    set master [get_property $inst ref_name]
    set cell [$inst liberty_cell]
    set area [get_property $cell area]
    lassign [buffer_power $inst] dynamic leakage
    puts $out [join [list [level_of $name] $name $master $area [buffer_delay $inst] $dynamic $leakage \
        [get_full_name $head] [join [lmap sink $sinks { get_full_name $sink }] ,]] \t]
    foreach sink $sinks {
        dict set sink_set [get_full_name $sink] $sink
    }
}
close $out

# the padded pins, with the worst hold path through each
set out [open $::env(SINKS) w]
puts $out [join {sink slack startpoint endpoint launch_arrival capture_arrival parting} \t]
dict for {name sink} $sink_set {
    set paths [find_timing_paths -path_delay min -through $sink -group_path_count 1]
    if {![llength $paths]} {
        puts $out [join [list $name NA NA NA NA NA NA] \t]
        continue
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set launch [clock_pin_of $start]
    set capture [clock_pin_of $end]
    puts $out [join [list $name [format %.1f [get_property $path slack]] [get_full_name $start] \
        [get_full_name $end] [arrival $launch min] [arrival $capture max] [parting $launch $capture]] \t]
}
close $out
puts "hold classes: [llength $buffers] hold buffers, [dict size $sink_set] padded pins, $mode $corner"

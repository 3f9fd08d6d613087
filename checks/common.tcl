set kit $::env(PLATFORM_DIR)

# liberty of one corner, every Vt, then the macros
proc read_corner_liberty {corner} {
    set corner [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $::kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
        }
        read_liberty $::kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach lib $::env(MACRO_LIBS) {
        read_liberty [string map [list @corner@ [string tolower $corner]] $lib]
    }
}

# the top netlist with each slice instance bound to the slice netlist
proc read_block {} {
    read_verilog $::env(SLICE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design vdsp_top
    set ::slices [lsort [lmap cell [get_cells -filter "ref_name == vdsp_slice" *] { get_full_name $cell }]]
    if {![llength $::slices]} {
        error "no instance of vdsp_slice in $::env(TOP_NETLIST)"
    }

    # cells without a timing view, other than taps and fill, would be silently left out
    set missing {}
    foreach inst [get_cells -hierarchical *] {
        if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} {
            set name [get_property $inst ref_name]
            if {![string match TAPCELL* $name] && ![string match FILLER* $name] && ![string match DECAP* $name]} {
                dict incr missing $name
            }
        }
    }
    if {[dict size $missing]} {
        error "cells without Liberty: $missing"
    }
}

# parasitics of both levels, the slice's under each copy
proc read_block_parasitics {} {
    read_spef $::env(TOP_SPEF)
    foreach slice $::slices {
        read_spef -path $slice $::env(SLICE_SPEF)
    }
}

# slice copy that holds an instance or pin, or top
proc level_of {name} {
    set first [lindex [split $name /] 0]
    if {$first in $::slices && [string first / $name] > 0} {
        return $first
    }
    return top
}

proc cell_kind {inst} {
    set lib_cell [$inst liberty_cell]
    if {$lib_cell eq "NULL"} {
        return other
    }
    set cell [$lib_cell name]
    if {![info exists ::kinds($cell)]} {
        if {[get_property $lib_cell is_memory]} {
            set ::kinds($cell) memory
        } elseif {[string match ICG*_ASAP7_* $cell]} {
            set ::kinds($cell) gate
        } elseif {[$lib_cell is_buffer] || [$lib_cell is_inverter]} {
            set ::kinds($cell) buffer
        } else {
            set ::kinds($cell) other
        }
    }
    return $::kinds($cell)
}

# Walks the clock network from a port through buffers, inverters and clock gates. Returns a dict of
# registers {pin gated}, memories {pin}, buffers {level count} and slices (the slice clock pins passed).
proc clock_network {port} {
    if {![info exists ::register_clock_pins]} {
        foreach pin [all_registers -edge_triggered -clock_pins] {
            set ::register_clock_pins($pin) 1
        }
    }
    set found [dict create registers {} memories {} buffers {} slices {}]
    set queue [list [sta::find_pin $port] 0]
    while {[llength $queue]} {
        set queue [lassign $queue driver gated]
        set loads [$driver connected_pin_iterator]
        while {[$loads has_next]} {
            set pin [$loads next]
            if {![$pin is_leaf]} {
                set name [get_full_name $pin]
                if {[lindex [split $name /] 0] in $::slices && [string match */clk $name]} {
                    dict lappend found slices $pin
                }
                continue
            }
            if {$pin eq $driver || ![$pin is_load]} continue
            set inst [$pin instance]
            set kind [cell_kind $inst]
            if {$kind eq "memory"} {
                if {[get_property [$pin liberty_port] is_clock]} {
                    dict lappend found memories $pin
                }
            } elseif {[info exists ::register_clock_pins($pin)]} {
                dict lappend found registers $pin $gated
            } elseif {$kind eq "buffer"} {
                dict update found buffers buffers {
                    dict incr buffers [level_of [get_full_name $inst]]
                }
                foreach out [get_pins -of_objects $inst -filter "direction == output"] {
                    lappend queue $out $gated
                }
            } elseif {$kind eq "gate" && [get_property [$pin liberty_port] is_clock]} {
                foreach out [get_pins -of_objects $inst -filter "direction == output"] {
                    lappend queue $out 1
                }
            }
        }
        $loads finish
    }
    return $found
}

# A test enable held at 1 by case analysis makes OpenSTA drop the clock gate's unconditional CLK to GCLK
# arc, which carries the rising edge, and leaves every register behind the gate untimed. The SE pin of such
# a gate is set to 0 instead and its enable checks are disabled, so that the clock passes on the same arcs
# as through an enabled gate in func. The open gate ignores its enable, which is therefore not checked.
proc open_held_gates {} {
    set held {}
    foreach inst [get_cells -hierarchical *] {
        if {![$inst is_leaf] || [cell_kind $inst] ne "gate"} continue
        set edges [[lindex [[$inst find_pin CLK] vertices] 0] out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "combinational" && [$edge cond] eq "" && [$edge is_disabled_constant]} {
                lappend held $inst
                break
            }
        }
        $edges finish
    }
    if {[llength $held]} {
        set_case_analysis 0 [lmap inst $held { $inst find_pin SE }]
        set_disable_timing -from CLK -to ENA $held
    }
    return [llength $held]
}

# A clock tree has buffers at every level that holds registers of the clock. Returns what lacks one.
proc missing_clock_trees {ports} {
    set missing {}
    foreach port $ports {
        set network [clock_network $port]
        set levels {}
        foreach {pin gated} [dict get $network registers] {
            dict set levels [level_of [get_full_name $pin]] 1
        }
        foreach level [lsort [dict keys $levels]] {
            if {![dict exists $network buffers $level]} {
                lappend missing "$port in [expr {$level eq "top" ? "the top" : $level}]"
            }
        }
    }
    return $missing
}

proc figure {value} {
    if {$value in {INF -INF}} {
        return $value
    }
    format %.1f $value
}

proc write_report {file lines} {
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
}

source flow/common/kit.tcl

set design $::env(DESIGN)
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
set passed 0

proc micron {value} {
    expr {double($value) / $::dbu}
}

proc expect {ok text} {
    if {$ok} {
        incr ::passed
    } else {
        lappend ::faults $text
    }
}

proc box_of {object} {
    if {[catch {$object getBBox} box]} {
        set box $object
    }
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {micron $value}
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}

proc sorted_by_x {insts} {
    lmap pair [lsort -real -index 0 [lmap inst $insts {list [lindex [box_of $inst] 0] $inst}]] {lindex $pair 1}
}

proc cell_class {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        return physical
    }
    return logic
}

# Spare flops for metal-only changes are left out of the scan checks, because their clock and data
# come from a tie-low cell and no chain holds them.
proc spare_flop {inst} {
    if {![string match spare_* [$inst getName]]} {
        return 0
    }
    foreach pin {CLK D} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            return 0
        }
    }
    return 1
}

# a planted fault, to see the check fail once on a bad database
if {[info exists ::env(PLANT)] && $::env(PLANT) ne ""} {
    switch $::env(PLANT) {
        orientation {
            foreach inst [$block getInsts] {
                if {[cell_class $inst] eq "macro"} {
                    $inst setPlacementStatus PLACED
                    $inst setOrient MX
                    break
                }
            }
        }
        chain {
            foreach inst [$block getInsts] {
                if {[string match SDFH* [[$inst getMaster] getName]] && ![spare_flop $inst]} {
                    [$inst findITerm SI] disconnect
                    break
                }
            }
        }
        default {
            error "unknown planted fault $::env(PLANT)"
        }
    }
    puts "planted fault: $::env(PLANT)"
}

lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {micron $value}] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

set macros {}
set unplaced {}
set logic_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set class [cell_class $inst]
    lassign [box_of $inst] x0 y0 x1 y1
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    if {$class eq "macro"} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {$class eq "logic"} {
        set logic_area [expr {$logic_area + $area}]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
            lappend unplaced [$inst getName]
        }
    }
}
expect [expr {![llength $unplaced]}] "cells not placed: [lrange $unplaced 0 4]"

# keep-outs: no cell on a macro or on a hard blockage
set keepouts [lmap inst $macros {box_of $inst}]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend keepouts [box_of $blockage]
    }
}
set intruders {}
foreach inst [$block getInsts] {
    if {[cell_class $inst] eq "macro"} continue
    set box [box_of $inst]
    foreach keepout $keepouts {
        if {[overlaps $box $keepout]} {
            lappend intruders [$inst getName]
            break
        }
    }
}
expect [expr {![llength $intruders]}] "cells inside macros or blockages: [lrange $intruders 0 4]"

# rows under 14 um get no tap
set short {}
foreach row [$block getRows] {
    lassign [box_of $row] x0 y0 x1 y1
    if {$x1 - $x0 < 14.0} {
        lappend short [$row getName]
    }
}
expect [expr {![llength $short]}] "rows shorter than 14 um: [lrange $short 0 4]"

# pins by edge
proc pin_side {bterm} {
    global die_x0 die_y0 die_x1 die_y1
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        return none
    }
    lassign [box_of [lindex $pins 0]] x0 y0 x1 y1
    if {abs($y1 - $die_y1) < 0.01} { return north }
    if {abs($y0 - $die_y0) < 0.01} { return south }
    if {abs($x0 - $die_x0) < 0.01} { return west }
    if {abs($x1 - $die_x1) < 0.01} { return east }
    return inside
}

proc pin_centre {bterm} {
    lassign [box_of [lindex [$bterm getBPins] 0]] x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc signal_pins {} {
    lmap bterm [[ord::get_db_block] getBTerms] {
        expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}
    }
}

proc expect_side {pattern side} {
    set wrong {}
    set count 0
    foreach bterm [signal_pins] {
        if {![string match $pattern [$bterm getName]]} continue
        incr count
        if {[pin_side $bterm] ne $side} {
            lappend wrong [$bterm getName]
        }
    }
    expect [expr {$count > 0 && ![llength $wrong]}] "pins $pattern not all on the $side edge ($count found): [lrange $wrong 0 4]"
}

# routing layers in the flow's settings and the locked limits
proc expect_layers {top_layer} {
    set limits [read [set file [open signoff/$::design.limits.toml]]]
    close $file
    expect [regexp "top_layer = \"$top_layer\"" $limits] "the limits' top layer is not $top_layer"
    set level [expr {$::design eq "vdsp_slice" ? "slice" : "top"}]
    set settings 0
    foreach script [glob flow/$level/*.tcl] {
        set text [read [set file [open $script]]]
        close $file
        foreach {line signal clock} [regexp -all -inline {set_routing_layers -signal (\S+) -clock (\S+)} $text] {
            incr settings
            expect [expr {$signal eq "M2-$top_layer" && [string match "M?-$top_layer" $clock]}] "$script routes on $signal and $clock"
        }
    }
    expect [expr {$settings > 0}] "no routing layer setting found under flow/$level"
}

# scan chains: from each scan_in through SI pins to scan_out, across buffers and inverters
proc chain_next {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] isBlock]} {
                if {[string match scan_in* $pin]} {
                    lappend found [list block "[$inst getName]/$pin"]
                }
            } elseif {[regexp {^(BUF|INV|HB|AND2)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return unknown
}

proc check_chains {count limit first_chain} {
    set block [ord::get_db_block]
    set in_chain {}
    for {set index $first_chain} {$index < $first_chain + $count} {incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            expect 0 "scan_in\[$index\] is not connected"
            continue
        }
        set net [$bterm getNet]
        set length 0
        set roots {}
        set last {}
        set end {}
        while 1 {
            set next [chain_next $net]
            if {[llength $next] != 1} {
                set end "a fork or a break after $length flops ([llength $next] successors)"
                break
            }
            lassign [lindex $next 0] kind object
            if {$kind eq "port"} {
                set end $object
                break
            }
            if {$kind eq "block"} {
                set end $object
                break
            }
            if {[dict exists $in_chain [$object getName]]} {
                set end "a loop at [$object getName]"
                break
            }
            dict set in_chain [$object getName] $index
            incr length
            dict set roots [clock_root $object] 1
            set last [$object getName]
            set net [[$object findITerm QN] getNet]
            if {$net eq "NULL"} {
                set end "an open QN at $last"
                break
            }
        }
        expect [expr {$end eq "scan_out\[$index\]"}] "chain $index ends at $end"
        expect [expr {$length <= $limit}] "chain $index holds $length flops, over $limit"
        expect [expr {[dict size $roots] == 1}] "chain $index spans clocks [dict keys $roots]"
        expect [expr {![regexp {stage1} $last]}] "chain $index ends on a synchronizer's first stage ($last)"
    }
    set outside {}
    set spares 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $in_chain [$inst getName]]} continue
        if {[spare_flop $inst]} {
            incr spares
        } else {
            lappend outside [$inst getName]
        }
    }
    expect [expr {![llength $outside]}] "[llength $outside] scan flops outside every chain: [lrange $outside 0 4]"
    puts "scan: [dict size $in_chain] flops in $count chains"
    puts "scan: $spares spare flops left out (spare_*, clock and data tied low)"
}

if {$design eq "vdsp_slice"} {
    # banks on the south edge, in two facing pairs
    set banks [sorted_by_x $macros]
    expect [expr {[llength $banks] == 4}] "expected four banks, found [llength $banks]"
    foreach inst $banks orient {MY R0 MY R0} {
        lassign [box_of $inst] x0 y0 x1 y1
        expect [expr {[$inst getOrient] eq $orient}] "[$inst getName] is [$inst getOrient], not $orient"
        expect [expr {abs($y0 - $core_y0) < 0.01}] "[$inst getName] is not flush with the core's south edge"
    }
    expect [expr {abs([lindex [box_of [lindex $banks 0]] 0] - $core_x0) < 0.01}] "the west bank is not flush with the core's west edge"
    expect [expr {abs([lindex [box_of [lindex $banks end]] 2] - $core_x1) < 0.01}] "the east bank is not flush with the core's east edge"

    # every signal pin on the north edge, clk at its centre
    expect_side * north
    lassign [pin_centre [$block findBTerm clk]] clk_x clk_y
    expect [expr {abs($clk_x - ($die_x0 + $die_x1) / 2) < 1.0}] [format "clk at x = %.2f um, not at the centre" $clk_x]

    expect_layers M6
    check_chains 12 300 0
} else {
    # slices in one row along the south edge, channels and margins under blockages
    set slices [sorted_by_x [lmap inst $macros {expr {[[$inst getMaster] getName] eq "vdsp_slice" ? $inst : [continue]}}]]
    set buffers [sorted_by_x [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? $inst : [continue]}}]]
    expect [expr {[llength $slices] == 4 && [llength $buffers] == 4}] "expected 4 slices and 4 buffer macros"
    set names [lmap inst $slices {$inst getName}]
    expect [expr {$names eq {u_slice0 u_slice1 u_slice2 u_slice3}}] "slices west to east are $names"
    set previous $die_x0
    set gaps {}
    foreach inst $slices {
        lassign [box_of $inst] x0 y0 x1 y1
        expect [expr {abs($y0 - $die_y0) < 0.01 && [$inst getOrient] eq "R0"}] "[$inst getName] is not in R0 on the south edge"
        lappend gaps [list $previous $x0 $y1]
        set previous $x1
    }
    lappend gaps [list $previous $die_x1 $y1]
    foreach gap $gaps position {margin channel channel channel margin} {
        lassign $gap x0 x1 top
        set width [expr {$x1 - $x0}]
        if {$position eq "channel"} {
            expect [expr {$width <= 12.0}] [format "a channel of %.2f um, over 12 um" $width]
        } else {
            expect [expr {$width < 14.0}] [format "a side margin of %.2f um" $width]
        }
        # the gap must be covered by hard blockages
        set covered 0.0
        foreach blockage [$block getBlockages] {
            if {[$blockage isSoft]} continue
            lassign [box_of $blockage] bx0 by0 bx1 by1
            if {$bx0 <= $x0 + 0.01 && $bx1 >= $x1 - 0.01 && $by0 <= $die_y0 + 0.01} {
                set covered [expr {max($covered, $by1)}]
            }
        }
        expect [expr {$covered >= $top - 0.01}] [format "the %s at x = %.2f um is not under a hard blockage" $position $x0]
    }

    # buffer macros in two facing pairs, not rotated, in the north region
    foreach inst $buffers orient {MY R0 MY R0} {
        lassign [box_of $inst] x0 y0 x1 y1
        expect [expr {[$inst getOrient] eq $orient}] "[$inst getName] is [$inst getOrient], not $orient"
        expect [expr {$y0 > [lindex [box_of [lindex $slices 0]] 3]}] "[$inst getName] is not in the north region"
    }

    # pins by interface and edge
    set centre [expr {($die_x0 + $die_x1) / 2}]
    expect_side s_axis_* north
    expect_side m_axis_* north
    foreach bterm [signal_pins] {
        set name [$bterm getName]
        lassign [pin_centre $bterm] x y
        if {[string match s_axis_* $name]} {
            expect [expr {$x < $centre}] "$name is east of the centre"
        } elseif {[string match m_axis_* $name]} {
            expect [expr {$x > $centre}] "$name is west of the centre"
        }
    }
    foreach pattern {op_* csr_* clk rst_n} {
        expect_side $pattern west
    }
    expect_side scan_* east
    set clk_y [lindex [pin_centre [$block findBTerm clk]] 1]
    set highest 1
    foreach bterm [signal_pins] {
        if {[pin_side $bterm] eq "west" && [lindex [pin_centre $bterm] 1] > $clk_y} {
            set highest 0
        }
    }
    expect $highest "clk is not the northernmost pin of the west edge"

    expect_layers M7
    check_chains 32 300 0

    # the slices' chains pass straight to the top's ports
    for {set index 32} {$index < 80} {incr index} {
        set slice [expr {($index - 32) / 12}]
        set bit [expr {($index - 32) % 12}]
        set reached [chain_next [[$block findBTerm "scan_in\[$index\]"] getNet]]
        expect [expr {$reached eq [list [list block "u_slice$slice/scan_in\[$bit\]"]]}] "scan_in\[$index\] reaches $reached, not u_slice$slice"
    }
}

if {[llength $faults]} {
    foreach fault $faults {
        puts "FAIL $fault"
    }
    puts "$passed passed, [llength $faults] failed"
    exit 1
}
puts "$passed passed, 0 failed"

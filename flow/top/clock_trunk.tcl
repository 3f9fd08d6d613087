# delay buffers, one BUFx2 stage each, and a trim of a smaller delay ahead of a slice's tap
set pad_master BUFx2_ASAP7_75t_R
set pad_delay 24.0
set trim_master BUFx4f_ASAP7_75t_L
set trim_delay 16.0

# insertion delay behind the slice's clk pin, midway between the min and max clock tree paths of
# its slow-corner view, at the table's entry nearest a 20 ps edge
proc slice_insertion {lib} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set start [string first {pin("clk")} $text]
    if {$start < 0} {
        error "$lib has no clk pin"
    }
    set text [string range $text $start [string first {pin("} $text [expr {$start + 5}]]]
    set paths {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path" $text]
        if {$at < 0} {
            error "$lib states no ${kind}_clock_tree_path at its clk pin"
        }
        regexp {values\("([^"]*)"\)} [string range $text $at end] -> values
        set values [split $values ,]
        set index [expr {[llength $values] == 8 ? 3 : 0}]
        lappend paths [lindex $values $index]
    }
    expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}
}

# mean of early and late arrival of the rising clk edge at a pin, at the slow corner
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at $pin"
    }
    expr {($early + $late) / 2}
}

proc pads_named {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${prefix}* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc input_of {inst} {
    [$inst findITerm A] getNet
}

# the register tree's root buffers: the loads of the clk port's net, behind the register delay
# chain, other than the trunk
proc register_roots {} {
    set net [[[ord::get_db_block] findBTerm clk] getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
        set roots {}
        set next ""
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[string match clk_register_delay* [$inst getName]]} {
                set next [[$inst findITerm Y] getNet]
            } elseif {![string match clk_trunk_* [$inst getName]]} {
                lappend roots $inst
            }
        }
        if {$next eq ""} {
            return $roots
        }
        set net $next
    }
    error "the register delay chain does not end"
}

proc location_of {inst {dy 0.0}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + $dy}]
}

# the trunk, its taps and pads are dont_touch for the repairs, with the nets that they drive
proc mark_trunk {value} {
    foreach inst [pads_named clk_] {
        $inst setDoNotTouch $value
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$term isOutputSignal]} {
                $net setDoNotTouch $value
            }
        }
    }
}

# pads for a lag, with a dead band so that a pin near the middle of two steps stays: 0.6 pads, and
# a whole pad for the register tree, whose root pad moves it by 24 to 34 ps; with 0.6 the base
# grade's tree with an LVT trunk swung between none and one pad from round to round (the far slice
# 18.7 ps late, then 21.7 ps early)
proc pad_count {lag {band 0.6}} {
    if {abs($lag) < $band * $::pad_delay} {
        return 0
    }
    expr {round($lag / $::pad_delay)}
}

# Pads to add (positive) or take out (negative) in the chain ahead of each slice's tap and in the
# one ahead of the register tree's root. A slice pin is on time when its arrival plus the slice's
# own insertion delay meets the mean arrival of the top's registers. The far slice has no pads,
# so where it comes late the register tree is delayed instead.
proc balance_plan {slices insertion} {
    set far [clock_arrival [[lindex $slices end] getName]/clk]
    set registers [mean_clock_arrival clk slow]
    set register_pads [llength [pads_named clk_register_delay]]
    set change [expr {max(-$register_pads, [pad_count [expr {$far + $insertion - $registers}] 1.0])}]
    set plan [dict create register $change]
    set target [expr {$registers + $change * $::pad_delay - $insertion}]
    puts [format "clock balance: registers at %.1f ps with %d delay buffers, %+d" $registers $register_pads $change]
    puts [format "clock balance: slice insertion %.1f ps, slice pin target %.1f ps" $insertion $target]
    # A slice within the pads' dead band takes a trim (measured 15.8 ps at SS) where it is more than
    # 0.6 trims early, and gives it back where it is as late: with whole pads alone, the base grade's
    # layout with an LVT trunk left two slices 12.6 ps early and the flat clock skew at 63 ps.
    set index 0
    foreach slice $slices {
        set arrival [clock_arrival [$slice getName]/clk]
        set pads [llength [pads_named clk_slice${index}_delay]]
        set trims [llength [pads_named clk_slice${index}_trim]]
        set lag [expr {$target - $arrival}]
        set change [expr {max(-$pads, [pad_count $lag])}]
        set trim 0
        if {$change == 0 && !$trims && $lag >= 0.6 * $::trim_delay} {
            set trim 1
        } elseif {$change == 0 && $trims && $lag <= -0.6 * $::trim_delay} {
            set trim -1
        }
        dict set plan $index $change
        dict set plan trim$index $trim
        puts [format "clock balance: [$slice getName]/clk at %.1f ps with %d delay buffers and %d trims, %+d, %+d" \
            $arrival $pads $trims $change $trim]
        incr index
    }
    return $plan
}

proc plan_is_empty {plan} {
    expr {[lsort -unique [dict values $plan]] eq "0"}
}

# Carries out a plan and returns the names of the nets whose pins changed.
proc apply_plan {plan} {
    set block [ord::get_db_block]
    mark_trunk 0
    set touched {}
    dict for {key change} $plan {
        set master $::pad_master
        if {$key eq "register"} {
            set prefix clk_register_delay
            set loads [register_roots]
            set anchor [lindex $loads 0]
            set pins [lmap inst $loads { string cat [$inst getName] /A }]
        } elseif {[regexp {^trim([0-9]+)$} $key -> index]} {
            set prefix clk_slice${index}_trim
            set master $::trim_master
            set anchor [$block findInst clk_slice_tap_$index]
            set pins [list clk_slice_tap_$index/A]
        } else {
            set prefix clk_slice${key}_delay
            set anchor [$block findInst clk_slice_tap_$key]
            set pins [list clk_slice_tap_$key/A]
        }
        for {set step 0} {$step < $change} {incr step} {
            lappend touched [[input_of $anchor] getName]
            set buffer [insert_buffer -buffer_cell $master -load_pins $pins \
                -location [location_of $anchor [expr {0.27 * ($step % 6)}]] \
                -buffer_name $prefix -net_name ${prefix}_net]
            lappend touched [[input_of $anchor] getName]
        }
        for {set step 0} {$step > $change} {incr step -1} {
            set inst [lindex [pads_named $prefix] end]
            lappend touched [[input_of $inst] getName] [[[$inst findITerm Y] getNet] getName]
            remove_buffers [get_cells [$inst getName]]
        }
    }
    mark_trunk 1
    set names {}
    foreach name [lsort -unique $touched] {
        if {[$block findNet $name] ne "NULL"} {
            lappend names $name
        }
    }
    return $names
}

# mean register arrival and the early and late arrival at each slice pin, at both corners
proc write_clock_report {file slices} {
    set channel [open $file w]
    foreach scene {slow fast} {
        puts $channel [format "%s: registers %.1f ps" $scene [mean_clock_arrival clk $scene]]
        foreach slice $slices {
            set pin [$slice getName]/clk
            with_output_to_variable text { report_arrival -scene $scene -digits 1 $pin }
            regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
            puts $channel "$scene: $pin $early to $late ps"
        }
    }
    close $channel
    set channel [open $file]
    puts [read $channel]
    close $channel
}

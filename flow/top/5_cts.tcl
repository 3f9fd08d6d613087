source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/corners.tcl
source flow/top/clock_trunk.tcl
source constraints/grades.tcl

set build $::env(BUILD)
read_kit_corners
read_db $build/4_2_place.odb
read_sdc_strict $::env(FUNC_SDC)
set_kit_rc
set_kit_dont_use
set_routing_layers -signal M2-M7 -clock M2-M7
# the trunk is routed on M5 to M7, so clock wires are estimated on those layers, not by the
# kit's clock value of 51 ohm/um
set_wire_rc -clock -layers {M6 M5}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc micron {value} {
    expr {double($value) / $::dbu}
}
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [micron $x] [micron $y]
}

# clock pins of the macros
set slices {}
set buffers {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        vdsp_slice { lappend slices [list [$inst getName] $inst] }
        fakeram_256x128 { lappend buffers $inst }
    }
}
set slices [lmap pair [lsort -dictionary -index 0 $slices] { lindex $pair 1 }]

# the slices hang on the trunk and the buffer macros on the register tree, so both stay off the
# clock net while the tree is built, which would else give them a macro tree of their own
foreach inst [concat $slices $buffers] {
    [$inst findITerm clk] disconnect
}

# register trees of clk and csr_clk
estimate_parasitics -placement
# LVT buffers at the base grade, as in the slice: unasked, the builder took RVT ones for the tree
# of release 2.0, which took its insertion at SS from 420 to 504 ps. The faster grade keeps the
# builder's own pick, with which its top met its table in release 2.0; with the LVT list its fix
# stage ended 20 ps short on the stream ports (doc/plan.rst, Hold and clock recovery).
if {[grade_name] == 983} {
    set tree_buffers [lmap size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {string cat BUFx$size _ASAP7_75t_L}]
    clock_tree_synthesis -buf_list $tree_buffers -max_skew 40
} else {
    clock_tree_synthesis -max_skew 40
}
set clock_net [[$block findBTerm clk] getNet]

# trunk
# inverters every 100 um, south along the west margin from the clk pin and then east along the
# band between the slices and the north region, over each slice's clk pin
# At the base grade the trunk and the taps are LVT, as the register tree is: with RVT ones the
# register tree waited for the slices behind four root delay buffers, and the flat clock insertion
# at SS was 435 ps; with LVT ones, 391 ps (runs/vdsp_hold_recovery.rst).
set trunk_vt [expr {[grade_name] == 983 ? "L" : "R"}]
set repeater [$db findMaster INVx13_ASAP7_75t_$trunk_vt]
set repeater_step 100.0
set band_y [expr {[lindex [pin_xy [[lindex $slices 0] findITerm clk]] 1] + 3.0}]
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x 1.5
set trunk_top [expr {[micron [$clock_pin yMin]] - 1.0}]
set drop [expr {$trunk_top - $band_y}]
set trunk_end [expr {$drop + [lindex [pin_xy [[lindex $slices end] findITerm clk]] 0] - $trunk_x}]

proc trunk_point {distance} {
    global trunk_x trunk_top band_y drop
    if {$distance <= $drop} {
        return [list $trunk_x [expr {$trunk_top - $distance}]]
    }
    list [expr {$trunk_x + $distance - $drop}] $band_y
}
proc place_at {inst xy} {
    lassign $xy x y
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}
proc new_clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

set trunk_nets {}
set segments {}
set source $clock_net
for {set index 0} {$index * $repeater_step < $trunk_end - 5.0} {incr index} {
    set distance [expr {$index * $repeater_step}]
    set inst [odb::dbInst_create $block $repeater clk_trunk_repeater_$index]
    place_at $inst [trunk_point $distance]
    [$inst findITerm A] connect $source
    set source [new_clock_net clk_trunk_$index]
    [$inst findITerm Y] connect $source
    lappend trunk_nets $source
    lappend segments [list $distance $source [expr {($index + 1) % 2}]]
}

# taps, a buffer or an inverter over each slice's clk pin, by the polarity of the segment
set index 0
foreach slice $slices {
    set pin [$slice findITerm clk]
    lassign [pin_xy $pin] x y
    set distance [expr {$drop + $x - $trunk_x}]
    foreach segment $segments {
        if {[lindex $segment 0] <= $distance} {
            lassign $segment start segment_net inverted
        }
    }
    set master [expr {$inverted ? "INVx6_ASAP7_75t_$trunk_vt" : "BUFx6f_ASAP7_75t_$trunk_vt"}]
    set tap [odb::dbInst_create $block [$db findMaster $master] clk_slice_tap_$index]
    place_at $tap [list [expr {$x - 0.5}] [expr {$y + 0.8}]]
    [$tap findITerm A] connect $segment_net
    set net [new_clock_net clk_slice_$index]
    [$tap findITerm Y] connect $net
    $pin connect $net
    lappend trunk_nets $net
    incr index
}

create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# balance on placement estimates; the routing stage balances again on extracted wires
set ::clock_tree_built 1
set slice_lib [lsearch -inline -glob $::env(MACRO_LIBS) *vdsp_slice*]
set insertion [slice_insertion [string map {@corner@ ss} $slice_lib]]
for {set round 0} {$round < 6} {incr round} {
    set plan [balance_plan $slices $insertion]
    if {[plan_is_empty $plan]} break
    apply_plan $plan
    estimate_parasitics -placement
}

# buffer macros
# Each macro gets a buffer of its own beside its clk pin, fed one level above the nearest ungated
# leaf buffer of registers. The macro's clk pin takes 25 fF, so an x8 there is about a level
# slower than a leaf, which brings the macro near the registers. No two macros share a feed.
proc gated {inst} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]]} {
            return 0
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
            return [expr {$driver ne ""}]
        }
        set inst $driver
    }
    return 1
}
proc drives_registers {inst} {
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
        if {[[$term getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [[[$term getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && [clock_root [$inst findITerm A]] eq "clk"
            && ![gated $inst] && [drives_registers $inst]} {
        lappend leaves $inst
    }
}
proc feed_of {leaf} {
    set net [[$leaf findITerm A] getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [[$term getInst] findITerm A] ne "NULL"} {
            return [[[$term getInst] findITerm A] getNet]
        }
    }
    return $net
}
set fed {}
set index 0
foreach macro $buffers {
    set pin [$macro findITerm clk]
    lassign [pin_xy $pin] x y
    set best ""
    foreach leaf $leaves {
        if {[feed_of $leaf] in $fed} continue
        lassign [pin_xy [$leaf findITerm Y]] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_R] clkbuf_buffer_macro_$index]
    place_at $buffer [list $x [expr {$y - 1.5}]]
    [$buffer findITerm A] connect [feed_of $best]
    lappend fed [feed_of $best]
    set net [new_clock_net clk_buffer_macro_$index]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    incr index
}
detailed_placement

# input registers on time
# Input budgets count from the mean clock arrival at the registers, so a register that takes an
# input and is clocked early loses that time from its path, and sign-off holds every port register
# within 5% of the period of the mean. The registers that the clk inputs reach first are grouped
# by the clock gate, or else the leaf net, that clocks them, and a group that comes early by more
# than half a delay buffer gets buffers ahead of its gate or its pins.
proc clock_gate_above {inst} {
    for {set depth 0} {$depth < 12} {incr depth} {
        set clock_pin [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
        set driver ""
        foreach term [[$clock_pin getNet] getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || [string match clk_* [$driver getName]]} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return $driver
        }
        if {[$driver findITerm A] eq "NULL"} {
            return ""
        }
        set inst $driver
    }
    return ""
}

set input_groups {}
set inputs [get_ports {op_valid op_data[*] s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]] || [$inst findITerm CLK] eq "NULL"} continue
    set gate [clock_gate_above $inst]
    if {$gate ne ""} {
        dict lappend input_groups [list gate [$gate getName]] $inst
    } else {
        dict lappend input_groups [list net [[[$inst findITerm CLK] getNet] getName]] $inst
    }
}

estimate_parasitics -placement
set target [mean_clock_arrival clk slow]
set arrival_of {}
dict for {key flops} $input_groups {
    set arrivals [lmap inst $flops { clock_arrival [$inst getName]/CLK }]
    dict set arrival_of $key [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# A late group on a leaf net joins the nearest ungated leaf within 30 um that comes within half a
# delay buffer of the mean, since no buffer can make it earlier.
proc nearest_leaf {flops target} {
    set dbu [$::block getDbUnitsPerMicron]
    lassign [[lindex $flops 0] getLocation] x y
    set best ""
    set best_distance [expr {30.0 * $dbu}]
    foreach net [$::block getNets] {
        if {![string match clknet_leaf_* [$net getName]]} continue
        set driver ""
        set sink ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } elseif {[[$term getMTerm] getName] eq "CLK" && $sink eq ""} {
                set sink $term
            }
        }
        if {$driver eq "" || $sink eq "" || [clock_root [$driver findITerm A]] ne "clk"
                || [clock_gate_above $driver] ne ""} continue
        lassign [$driver getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance >= $best_distance} continue
        set arrival [clock_arrival [[$sink getInst] getName]/CLK]
        if {abs($arrival - $target) < 0.5 * $::pad_delay} {
            set best [$net getName]
            set best_distance $distance
        }
    }
    return $best
}

set index 0
dict for {key flops} $input_groups {
    lassign $key kind name
    set arrival [dict get $arrival_of $key]
    set lag [expr {$target - $arrival}]
    set pads [expr {min(4, max(0, [pad_count $lag]))}]
    set moved ""
    if {$kind eq "net" && $lag < -0.6 * $pad_delay} {
        set moved [nearest_leaf $flops $target]
        if {$moved ne ""} {
            foreach inst $flops {
                [$inst findITerm CLK] disconnect
                [$inst findITerm CLK] connect [$block findNet $moved]
            }
        }
    }
    puts [format "input registers: %s %s, %d flops at %.1f ps for %.1f, %d delay buffers%s" \
        $kind $name [llength $flops] $arrival $target $pads [expr {$moved ne "" ? ", moved to $moved" : ""}]]
    if {$kind eq "gate"} {
        set anchor [$block findInst $name]
        set pins [list [$anchor getName]/CLK]
    } else {
        set anchor [lindex $flops 0]
        set pins [lmap inst $flops { string cat [$inst getName] /CLK }]
    }
    for {set step 0} {$step < $pads} {incr step} {
        set buffer [insert_buffer -buffer_cell $pad_master -load_pins $pins -load_pins_on_diff_nets \
            -location [location_of $anchor [expr {0.27 * ($step % 6)}]] \
            -buffer_name clk_input${index}_delay -net_name clk_input${index}_delay_net]
        set pins [list [$buffer getName]/A]
    }
    incr index
}
detailed_placement

mark_trunk 1

# scan chains in the order of the tree
# A shift path has no logic, so its hold rests on the skew between neighbours in the chain. The
# chains were stitched by place before the tree; each is ordered again here so that the flops of
# one leaf buffer or clock gate follow each other (flow/common/scan.tcl).
scan_reorder_by_clock scan_in scan_out_gate_ clk

# a buffer at every port that switches
# buffer_ports passes the ports that case analysis holds constant in this mode, such as the scan
# outputs behind their AND gates, so those get theirs by hand
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && ![string match BUF* [[[$term getInst] getMaster] getName]]} {
            set pin [[lindex [$bterm getBPins] 0] getBBox]
            set x [expr {min(max([micron [$pin xCenter]], 2.0), [micron [[$block getDieArea] xMax]] - 2.0)}]
            set y [expr {min(max([micron [$pin yCenter]], 2.0), [micron [[$block getDieArea] yMax]] - 2.0)}]
            insert_buffer -buffer_cell BUFx3_ASAP7_75t_R -net [$net getName] -location [list $x $y] \
                -buffer_name output_[$bterm getId] -net_name output_[$bterm getId]_net
        }
    }
}
global_connect

# timing repair against the built tree
# scan_en leaves its case analysis for repair_design, and before the estimate, which gives nets
# held constant no wire; the scan outputs' long wires to their port buffers would else stay. The
# margins are for routing, after which repair_design is not run again.
read_sdc_strict $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
read_sdc_strict $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin 10

# clock gates that an input enables
# Such a gate is clocked early by the tree behind it, and its enable, which comes from an input,
# pays for that. A gate whose enable misses the goal gets delay buffers at its clock pin, paid for
# by its registers, whose input paths have margin to spare once they sit under their pins.
# The goal is 30 ps at the base grade. At the faster grade the routed top of release 2.1's first
# layout read the stream-ready input into the egress gate's enable 26 ps below the tree stage's
# estimate (14 ps in flat timing against 20), so the goal there is 60 ps.
set enable_goal [expr {[grade_name] == 983 ? 30.0 : 60.0}]
# The pad at the faster grade is a fast buffer of about half a BUFx2's delay: the egress gate, which
# clocks the m_axis_tdata registers, took 47.6 ps of port register skew (bound 45.2) behind a BUFx2
# and 30.2 ps behind this one, with the stream-ready input still +35.2 ps in flat timing.
set enable_pad [expr {[grade_name] == 983 ? $pad_master : "BUFx4f_ASAP7_75t_L"}]
set delayed 0

# An input-enabled gate takes a plain ICG rather than one with the DC option, whose setup time at
# SS is about 78 ps against 45. Repair keeps its size from here on.
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![regexp {^ICGx[0-9p]+DC_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt]} continue
    puts "input clock gate [$inst getName]: [[$inst getMaster] getName] to ICGx5_ASAP7_75t_$vt"
    $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_$vt]
    set_dont_touch [get_cells [get_full_name $cell]]
}
detailed_placement
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
    set short {}
    foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set path [find_timing_paths -path_delay max -scenes slow -to [get_pins [get_full_name $cell]/ENA]]
        set slack [get_property $path slack]
        puts [format "input clock gate %s: enable slack %.1f ps" [$inst getName] $slack]
        if {$slack < $enable_goal} {
            lappend short $inst
        }
    }
    if {![llength $short]} break
    foreach inst $short {
        # the gate is kept from repair, which would else resize it, and let go for the insertion
        set gate_cell [get_cells [get_full_name [sta::db_inst_to_sta $inst]]]
        unset_dont_touch $gate_cell
        insert_buffer -buffer_cell $enable_pad -load_pins [list [$inst getName]/CLK] \
            -location [location_of $inst 0.27] -buffer_name clk_enable_delay -net_name clk_enable_delay_net
        set_dont_touch $gate_cell
        incr delayed
    }
    detailed_placement
    estimate_parasitics -placement
}
if {$delayed} {
    repair_timing -setup -setup_margin 10
}
repair_timing -hold -hold_margin 5
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_supplies

# reports
estimate_parasitics -placement
write_clock_report $build/5_cts.clock.rpt $slices
report_clock_latency -digits 1
report_clock_skew -digits 1
report_design_area
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -digits 1
report_wns -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# hold in scan shift, where the scan inputs reach their first flops and the slices' chains
# the functional constraints are dropped here, so this comes last
set_mode shift
read_sdc_strict $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin 5
detailed_placement
global_connect
check_placement -verbose

write_db $build/5_cts.odb
write_def $build/5_cts.def

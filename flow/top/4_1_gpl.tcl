source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/top/grid.tcl

set build $::env(BUILD)
read_kit_liberty SS
read_db $build/3_scan.odb

# The faster grade draws about an eighth more current, which took the drop at the slices' supply
# nodes to 2.02% of the top's 2.0% share on the base grade's grid. Its M7 straps over the slices
# are twice as dense, on the same supply pins.
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "1106"} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pin_layers {}
    foreach net {VDD VSS} {
        foreach pin [[[ord::get_db_block] findBTerm $net] getBPins] {
            foreach box [$pin getBoxes] {
                dict set pin_layers [[$box getTechLayer] getName] 1
            }
        }
    }
    pdngen -ripup
    build_top_grid [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}] 2.7

    # the rebuilt grid also makes pin shapes where the M7 straps meet the edge, which the base
    # grade's supply pins do not have
    foreach net {VDD VSS} {
        foreach pin [[[ord::get_db_block] findBTerm $net] getBPins] {
            foreach box [$pin getBoxes] {
                if {![dict exists $pin_layers [[$box getTechLayer] getName]]} {
                    odb::dbBox_destroy $box
                }
            }
        }
    }
}
read_sdc_strict $::env(FUNC_SDC)
set_kit_rc
set_kit_dont_use

set db [ord::get_db]
set block [ord::get_db_block]

proc is_flop {inst} {
    regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]
}
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}
proc single_input {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            return $term
        }
    }
}

# the flop behind a slice input, through buffers and inverters
proc flop_driving {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_flop $inst]} {
            return $inst
        }
        if {![is_repeater $inst]} {
            return ""
        }
        set net [[single_input $inst] getNet]
    }
    return ""
}

# the flops that a slice output reaches, through buffers and inverters
proc flops_loading {net {depth 0}} {
    set found {}
    if {$net eq "NULL" || $depth > 8} {
        return $found
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[is_flop $inst]} {
            lappend found $inst
        } elseif {[is_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    lappend found {*}[flops_loading [$out getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

set slices {}
set buffer_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        vdsp_slice { lappend slices [list [$inst getName] $inst] }
        fakeram_256x128 { set buffer_bottom [expr {min($buffer_bottom, [[$inst getBBox] yMin])}] }
    }
}
set slices [lmap pair [lsort -dictionary -index 0 $slices] { lindex $pair 1 }]

# north stages
# the flops that feed or take each slice port are held in the band between that slice and the
# buffer macros, so that the long hop is the one from the dispatcher and the hop into the slice
# stays short
set index 0
foreach slice $slices {
    set box [$slice getBBox]
    set stage {}
    foreach term [$slice getITerms] {
        set name [[$term getMTerm] getName]
        if {[$term getNet] eq "NULL" || [regexp {^(clk|scan_)} $name]} continue
        if {[$term isInputSignal]} {
            set flop [flop_driving [$term getNet]]
            if {$flop ne ""} {
                lappend stage $flop
            }
        } elseif {[$term isOutputSignal]} {
            lappend stage {*}[flops_loading [$term getNet]]
        }
    }
    set stage [lsort -unique $stage]
    set region [odb::dbRegion_create $block north_stage_$index]
    odb::dbBox_create $region [$box xMin] [$box yMax] [$box xMax] $buffer_bottom
    $region setRegionType INCLUSIVE
    foreach flop $stage {
        $region addInst $flop
    }
    puts "north stage $index: [llength $stage] flops above [$slice getName]"
    incr index
}

# stream registers under their pins
# A port path has only what its budget leaves of the cycle, so the registers that the stream
# inputs reach first and those that drive the stream outputs are kept in the rows under the north
# edge, each data bit within a few microns of its pin and the valid and ready logic beside the
# pins of those signals. Where a buffer macro stands under the pins, the band moves to the free
# rows on either side of it. The reset synchronizers, which serve every port, stay free.
set dbu [$block getDbUnitsPerMicron]
set die_top [[$block getDieArea] yMax]
set band_depth [expr {round(12.0 * $dbu)}]
set band_reach [expr {round(2.0 * $dbu)}]
set side_width [expr {round(6.0 * $dbu)}]
set least_span [expr {round(3.0 * $dbu)}]
set macro_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] > $die_top - $band_depth} {
        lappend macro_spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set macro_spans [lsort -integer -index 0 $macro_spans]

# spans of the band that no macro covers, between left and right, leaving out slivers
proc free_spans {left right} {
    set spans {}
    foreach span $::macro_spans {
        lassign $span low high
        if {$high <= $left || $low >= $right} continue
        if {$low - $left >= $::least_span} {
            lappend spans [list $left $low]
        }
        set left [expr {max($left, $high)}]
    }
    if {$right - $left >= $::least_span} {
        lappend spans [list $left $right]
    }
    return $spans
}

# a window under the pins, or where macros cover it all, the rows beside the macros' edges
proc band_spans {left right} {
    set spans [free_spans $left $right]
    if {[llength $spans]} {
        return $spans
    }
    foreach span $::macro_spans {
        lassign $span low high
        if {$high <= $left || $low >= $right} continue
        set left [expr {min($left, $low)}]
        set right [expr {max($right, $high)}]
    }
    concat [free_spans [expr {$left - $::side_width}] $left] [free_spans $right [expr {$right + $::side_width}]]
}

proc port_registers {ports} {
    set cells {}
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} {
            lappend cells {*}[get_fanout -from $port -endpoints_only -only_cells]
        } else {
            lappend cells {*}[get_fanin -to $port -startpoints_only -only_cells]
        }
    }
    set found {}
    foreach cell $cells {
        if {[get_full_name $cell] eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        if {![[$inst getMaster] isBlock] && ![string match DFFASRHQN* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    lsort -unique $found
}

proc pin_x {name} {
    [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox] xCenter
}

# Groups whose bands meet share one region, since the legalizer takes no overlapping regions.
set band_regions {}
proc band_region {name left right members} {
    set spans [band_spans $left $right]
    set region ""
    dict for {other other_spans} $::band_regions {
        foreach span $spans {
            foreach taken $other_spans {
                if {[lindex $span 0] < [lindex $taken 1] && [lindex $taken 0] < [lindex $span 1]} {
                    set region $other
                }
            }
        }
    }
    if {$region eq ""} {
        set region [odb::dbRegion_create $::block $name]
        $region setRegionType INCLUSIVE
        dict set ::band_regions $region {}
    }
    foreach span $spans {
        set fresh 1
        foreach taken [dict get $::band_regions $region] {
            if {[lindex $span 0] < [lindex $taken 1] && [lindex $taken 0] < [lindex $span 1]} {
                set fresh 0
            }
        }
        if {$fresh} {
            lassign $span low high
            odb::dbBox_create $region $low [expr {$::die_top - $::band_depth}] $high $::die_top
            dict lappend ::band_regions $region $span
        }
    }
    foreach inst $members {
        $region addInst $inst
    }
    return [$region getName]
}

set controls {s_axis_tvalid s_axis_tlast s_axis_tready m_axis_tready m_axis_tvalid m_axis_tlast}
set xs [lmap port $controls { pin_x $port }]
set control_members [port_registers $controls]
set region [band_region stream_control_band [expr {[tcl::mathfunc::min {*}$xs] - $band_reach}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $band_reach}] $control_members]
puts "stream control: [llength $control_members] registers and clock gates in $region"

set group_bits 16
foreach bus {s_axis_tdata m_axis_tdata} {
    set width [llength [get_ports "$bus\[*\]"]]
    for {set first 0} {$first < $width} {incr first $group_bits} {
        set bits {}
        for {set bit $first} {$bit < $first + $group_bits} {incr bit} {
            lappend bits "$bus\[$bit\]"
        }
        set xs [lmap bit $bits { pin_x $bit }]
        set members [lmap inst [port_registers $bits] { expr {$inst in $control_members ? [continue] : $inst} }]
        set region [band_region ${bus}_band_$first [expr {[tcl::mathfunc::min {*}$xs] - $band_reach}] \
            [expr {[tcl::mathfunc::max {*}$xs] + $band_reach}] $members]
        puts "$bus bits from $first: [llength $members] registers in $region"
    }
}

# global placement, timing driven
set_routing_layers -signal M2-M7 -clock M2-M7
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# slice chains straight through
# the slices' own chains take the highest scan ports, 12 a slice from west to east, and the top's
# chains the ports below them
set scan_ports [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
set slice_chains [llength [lsearch -all [lmap mterm [[[lindex $slices 0] getMaster] getMTerms] { $mterm getName }] {scan_in\[*}]]
set top_chains [expr {$scan_ports - [llength $slices] * $slice_chains}]
set index 0
foreach slice $slices {
    for {set chain 0} {$chain < $slice_chains} {incr chain} {
        set port [expr {$top_chains + $index * $slice_chains + $chain}]
        set input [[$block findBTerm "scan_in\[$port\]"] getNet]
        set pin [$slice findITerm "scan_in\[$chain\]"]
        if {[$pin getNet] ne $input} {
            set old [$pin getNet]
            $pin disconnect
            $pin connect $input
            if {$old ne "NULL"} {
                remove_dead_drivers $old
            }
        }
        set output [$block findBTerm "scan_out\[$port\]"]
        set pin [$slice findITerm "scan_out\[$chain\]"]
        if {[$pin getNet] eq "NULL"} {
            $pin connect [odb::dbNet_create $block "[$slice getName].scan_out_$chain"]
        }
        if {[$output getNet] ne [$pin getNet]} {
            set old [$output getNet]
            $output disconnect
            $output connect [$pin getNet]
            if {$old ne "NULL"} {
                remove_dead_drivers $old
            }
        }
    }
    incr index
}

# top chains by clock domain and location
# each clock domain gets enough chains for at most 300 flops and the core clock the rest, and clk
# sorts first, so the register clock takes the highest chain as the shift constraints expect
set domains {}
foreach inst [scan_flops] {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}
if {[dict exists $domains ""]} {
    error "[llength [dict get $domains {}]] scan flops have no clock port"
}
set shares {}
set left $top_chains
foreach clock [dict keys $domains] {
    set need [expr {max(1, ([llength [dict get $domains $clock]] + 299) / 300)}]
    dict set shares $clock $need
    incr left -$need
}
dict incr shares clk $left
if {[dict get $shares clk] < 1} {
    error "too few scan ports for the top's chains"
}

# no chain ends on the first stage of a synchronizer, whose D comes from another clock
proc first_stage {inst clock} {
    set source [flop_driving [[$inst findITerm D] getNet]]
    expr {$source ne "" && [clock_root [$source findITerm CLK]] ne $clock}
}

set enable [[$block findBTerm scan_en] getNet]
set gate [$db findMaster AND2x2_ASAP7_75t_R]
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chain 0
foreach clock [lsort [dict keys $domains]] {
    set ordered [serpentine [dict get $domains $clock] $band]
    set size [llength $ordered]
    set parts [dict get $shares $clock]
    for {set part 0} {$part < $parts} {incr part} {
        set members [lrange $ordered [expr {$part * $size / $parts}] [expr {($part + 1) * $size / $parts - 1}]]
        if {[llength $members] > 300} {
            error "chain $chain would hold [llength $members] flops"
        }
        for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
            if {![first_stage [lindex $members $last] $clock]} break
        }
        if {$last < 0} {
            error "chain $chain holds only synchronizer first stages"
        }
        set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

        set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $members {
            [$inst findITerm SI] connect $source
            set source [[$inst findITerm QN] getNet]
            if {$source eq "NULL"} {
                set source [odb::dbNet_create $block "[$inst getName].scan_qn"]
                [$inst findITerm QN] connect $source
            }
        }

        # the scan output is held low outside shift by an AND with the enable
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        $port disconnect
        if {$old ne "NULL"} {
            remove_dead_drivers $old
        }
        set outnet [odb::dbNet_create $block "scan_out_$chain"]
        $port connect $outnet
        set and [odb::dbInst_create $block $gate "scan_out_gate_$chain"]
        set inputs [lmap term [$and getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        [lindex $inputs 0] connect $enable
        [lindex $inputs 1] connect $source
        foreach term [$and getITerms] {
            if {[$term isOutputSignal]} {
                $term connect $outnet
            }
        }
        $and setLocation {*}[[lindex $members end] getLocation]
        $and setPlacementStatus PLACED
        puts "chain $chain: [llength $members] flops on $clock"
        incr chain
    }
}
global_connect

check_macros
check_supplies 0

# timing checks
# in this mode the scan inputs reach their first flops and the slices only through a
# set_max_delay, which check_setup still lists as unconstrained, so a listed endpoint passes where
# it has a finite slack; the slices' scan outputs have no arc in their functional view and pass too
with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set loose {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Warning: There are [0-9]+ unconstrained endpoints\.$} $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [get_full_name $pin] eq $name && [get_property $pin slack_max] < 1e29} continue
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [get_full_name $port] eq $name} {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
        set arcs 0
        foreach driver $drivers {
            incr arcs [llength [get_timing_edges -to $driver]]
        }
        if {[llength $drivers] && !$arcs} continue
    }
    lappend loose $name
}
if {[llength $loose]} {
    puts $text
    error "timing checks are not clean: [lrange $loose 0 4]"
}

# spare cells after the timing checks, since their tied flops have no clock: a grid of 35 by 40 um
# (doc/plan.rst) over the cell area between the slices' top edge and the port bands, whose points
# on the buffer macros move or drop, and beside the register port's read path and its other
# registers, the dispatcher, the BIST controller and the control of both streams
set core [$block getCoreArea]
set cell_area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vdsp_slice"} {
        lset cell_area 1 [expr {max([lindex $cell_area 1], [[$inst getBBox] yMax])}]
    }
}
foreach region [$block getRegions] {
    if {[string match *_band* [$region getName]]} {
        foreach box [$region getBoundaries] {
            lset cell_area 3 [expr {min([lindex $cell_area 3], [$box yMin])}]
        }
    }
}
place_spares 35.0 40.0 [list \
    "register port read path" [spare_cells_named {u_csr_regs.read_data* u_csr_regs.csr_rdata*}] \
    "register port" [spare_cells_named {u_csr_regs.access_* u_csr_regs.error_op* u_csr_regs.op_count* u_csr_regs.gate_off*}] \
    "dispatcher" [spare_cells_named {u_dispatch.*}] \
    "BIST controller" [spare_cells_named {u_top_bist.*}] \
    "ingress control" [spare_cells_named {u_axis_in.count* u_axis_in.write_ptr* u_axis_in.read_ptr* u_axis_in.framing*}] \
    "egress control" [spare_cells_named {u_axis_out.count* u_axis_out.write_ptr* u_axis_out.read_ptr* u_axis_out.out_valid* u_axis_out.credit_return*}]] \
    $cell_area
check_supplies 0

estimate_parasitics -placement
report_wns
report_tns

write_db $build/4_1_gpl.odb
write_def $build/4_1_gpl.def

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/top/grid.tcl

set build $::env(BUILD)
read_kit_lef
read_kit_liberty SS
read_verilog $build/1_synth.v
link_design $::env(DESIGN)
read_sdc_strict $::env(FUNC_SDC)
set_kit_rc
set_kit_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}
proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}
proc micron {value} {
    expr {double($value) / $::dbu}
}

# macros by master, west to east by instance name
set slices {}
set buffers {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        vdsp_slice { lappend slices [list [$inst getName] $inst] }
        fakeram_256x128 { lappend buffers [list [$inst getName] $inst] }
    }
}
set slices [lmap pair [lsort -dictionary -index 0 $slices] { lindex $pair 1 }]
set buffers [lmap pair [lsort -dictionary -index 0 $buffers] { lindex $pair 1 }]
if {[llength $slices] != 4 || [llength $buffers] != 4} {
    error "expected 4 slices and 4 buffer macros, found [llength $slices] and [llength $buffers]"
}

set slice_master [[lindex $slices 0] getMaster]
set slice_width [micron [$slice_master getWidth]]
set slice_height [micron [$slice_master getHeight]]
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width [micron [$buffer_master getWidth]]
set buffer_height [micron [$buffer_master getHeight]]

# outline
# macro origins step by 0.432 um, a multiple of the site and of the M3 and M5 pitches, so the
# slices' north-edge pins land on the top's own tracks
set row_height 0.27
set macro_step 0.432
set channel [expr {[snap_up [expr {$slice_width + 10.0}] $macro_step] - $slice_width}]
# band for the north stages and the clock trunk
set stage_band 6.0
set die_height [snap_up [expr {$slice_height + $stage_band + $buffer_height}] $row_height]
set slice_row [expr {4 * $slice_width + 3 * $channel}]
set margin [snap_down [expr {(2.5 * $die_height - $slice_row) / 2}] $macro_step]
set die_width [expr {$slice_row + 2 * $margin}]
if {$margin >= 14.0 || $channel > 12.0} {
    error "side margin [format %.3f $margin] um or channel [format %.3f $channel] um out of range"
}
puts [format "outline %.3f x %.3f um, slice %.3f x %.3f um, channel %.3f um, margin %.3f um" \
    $die_width $die_height $slice_width $slice_height $channel $margin]

# cell area against the north region, with the scan flops that stage 3 swaps in
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQN(x[0-9]+)(_.*)$} [$master getName] -> size suffix]} {
        set twin [[ord::get_db] findMaster SDFH$size$suffix]
        set scan_area [expr {$scan_area + [micron [$twin getWidth]] * [micron [$twin getHeight]] - $area}]
    }
}
set free_area [expr {($die_height - $slice_height) * $die_width - 4 * $buffer_width * $buffer_height}]
puts [format "cells %.1f um2, scan %.1f um2, north region %.1f um2, utilization %.1f%%" \
    $cell_area $scan_area $free_area [expr {100 * ($cell_area + $scan_area) / $free_area}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $kit/openRoad/make_tracks.tcl

# slices along the south edge
set index 0
foreach inst $slices {
    set x [expr {$margin + $index * ($slice_width + $channel)}]
    place_macro -macro_name [$inst getName] -location [list $x 0] -orientation R0 -exact
    incr index
}

# buffer macros in two facing pairs
# macros 0 and 2 hold beat bits 127:0 and form the west pair, macros 1 and 3 the east pair;
# in each pair the west macro is mirrored so that both pin edges face the vbuf logic between them
set pair_gap 20.0
set back_gap 1.08
set buffer_span [expr {4 * $buffer_width + 2 * $pair_gap + $back_gap}]
set buffer_x [snap_down [expr {($die_width - $buffer_span) / 2}] $macro_step]
set buffer_y [snap_down [expr {$die_height - $buffer_height}] 0.048]
set slots [list \
    [list 0 MY 0] \
    [list 2 R0 [expr {$buffer_width + $pair_gap}]] \
    [list 1 MY [expr {2 * $buffer_width + $pair_gap + $back_gap}]] \
    [list 3 R0 [expr {3 * $buffer_width + 2 * $pair_gap + $back_gap}]]]
foreach slot $slots {
    lassign $slot index orient offset
    set x [snap_up [expr {$buffer_x + $offset}] 0.054]
    place_macro -macro_name [[lindex $buffers $index] getName] -location [list $x $buffer_y] -orientation $orient -exact
}

# slice band
# no standard cells go beside the slices: their rows are removed, and the channels and side margins
# are blocked as well, because row pieces under 14 um get no taps
foreach row [$block getRows] {
    if {[micron [[$row getBBox] yMin]] < $slice_height - 1e-3} {
        odb::dbRow_destroy $row
    }
}
set edges [list 0]
foreach inst $slices {
    set box [$inst getBBox]
    lappend edges [micron [$box xMin]] [micron [$box xMax]]
}
lappend edges $die_width
foreach {left right} $edges {
    create_blockage -region [list $left 0 $right $slice_height]
}

# taps, with row pieces under 14 um dropped, since they would get none
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 \
    -halo_width_y 0.54 \
    -row_min_width 14.0

# pins
proc ports_of {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}
proc track_grid {layer} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    list [micron $origin] [micron $step]
}
proc spread_pins {names layer edge from to} {
    lassign [track_grid $layer] origin step
    set count [llength $names]
    set pitch [expr {($to - $from) / max($count - 1, 1)}]
    set index 0
    foreach name $names {
        set along [expr {$from + $index * $pitch}]
        set along [expr {$origin + round(($along - $origin) / $step) * $step}]
        switch $edge {
            west { set location [list 0 $along] }
            east { set location [list $::die_width $along] }
            north { set location [list $along $::die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

set north_low [expr {$slice_height + 2.0}]
set north_high [expr {$die_height - 1.0}]
set centre [expr {$die_width / 2}]

set west_pins [concat clk rst_n op_valid op_ready [ports_of op_data*] csr_clk csr_rst_n \
    csr_req csr_write csr_ack [ports_of csr_addr*] [ports_of csr_wdata*] [ports_of csr_rdata*]]
spread_pins $west_pins M4 west $north_high $north_low

set ingress_pins [concat [ports_of s_axis_tdata*] s_axis_tlast s_axis_tvalid s_axis_tready]
spread_pins $ingress_pins M5 north [expr {$margin + 2.0}] [expr {$centre - 2.0}]
set egress_pins [concat m_axis_tready m_axis_tvalid m_axis_tlast [ports_of m_axis_tdata*]]
spread_pins $egress_pins M5 north [expr {$centre + 2.0}] [expr {$die_width - $margin - 2.0}]

set scan_pins [list scan_en]
foreach input [ports_of scan_in*] output [ports_of scan_out*] {
    lappend scan_pins $input $output
}
spread_pins $scan_pins M4 east $north_high $north_low

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

build_top_grid $die_width $die_height {}

check_macros
check_supplies 0

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def

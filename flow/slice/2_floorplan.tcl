source flow/common/kit.tcl
source flow/common/checks.tcl

set build $::env(BUILD)
read_kit_lef
read_kit_liberty SS
read_verilog $build/1_synth.v
link_design $::env(DESIGN)
read_sdc_strict $::env(FUNC_SDC)
set_kit_rc
set_kit_dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    expr {double($value) / $::dbu}
}

# outline from the synthesized area
set macro_area 0.0
set cell_area 0.0
set scan_area 0.0
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend banks $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQN(x[0-9]+)(_.*)$} [$master getName] -> size suffix]} {
        set twin [$db findMaster SDFH$size$suffix]
        set scan_area [expr {$scan_area + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
    }
}

# Placement starts at 53% utilization: the scan netlist (the synthesized cells with every flop
# swapped for its scan twin) and the banks over the core. Repair, the clock tree and hold buffers
# come on top of that.
set utilization 0.53
set aspect [expr {98.0 / 81.0}]
set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]

foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# The staging channel between facing banks leaves rows of 16 um inside the halos, above the
# 14 um below which a row gets no tap.
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set halo 2.0
set min_row 14.0
set channel 20.0
set pair_width [expr {2 * $bank_width + $channel}]

set width [expr {sqrt($core_area * $aspect)}]
set width [expr {max($width, 2 * $pair_width)}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($core_area / $width / $row_height) * $row_height}]

# The margin keeps the rails off the die edge and is a whole number of sites, rows and M4 and M5
# tracks, so the banks' M4 pins stay on track.
set margin 2.16
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "$margin $margin [expr {$margin + $width}] [expr {$margin + $height}]" -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, cells %.1f um2, scan %.1f um2, macros %.1f um2" \
    $width $height $die_width $die_height $cell_area $scan_area $macro_area]
puts [format "starting utilization %.2f%%" [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($width * $height)}]]

# Bank 0 and bank 3 are flush with the west and east edges, so that no row lies behind them.
# Banks 0 and 2 are mirrored to face their partners across the staging channel. The bank number
# is the order of the instance names.
set banks [lmap entry [lsort -dictionary -index 0 [lmap inst $banks {list [$inst getName] $inst}]] {lindex $entry 1}]
if {[llength $banks] != 4} {
    error "expected four banks, found [llength $banks]"
}
set places [list \
    0 MY \
    [expr {$bank_width + $channel}] R0 \
    [expr {$width - $pair_width}] MY \
    [expr {$width - $bank_width}] R0]
foreach inst $banks {x orient} $places {
    set x [expr {$margin + $x}]
    place_macro -macro_name [$inst getName] -location "$x $margin" -orientation $orient
    $inst setPlacementStatus FIRM
}

# Rows are cut around each bank by the halo. Segments shorter than 14 um would get no tap, so
# they are dropped.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo -row_min_width $min_row

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M5 straps sit half a pitch off the centre line, which keeps the clock pin between two pairs.
set m5_track 0.048
set centre [expr {0.012 + round(($die_width / 2 - 0.012) / $m5_track) * $m5_track}]
set m5_pitch 2.7
set m5_offset [expr {fmod($centre - $margin + $m5_pitch / 2, $m5_pitch) - 0.156}]

# M6 pairs (0.672 um from VDD to VSS edge) are centred on the core, so both edges keep a pair.
set m6_pitch 5.4
set m6_pair 0.672
set m6_count [expr {int(($height - $m6_pair) / $m6_pitch) + 1}]
set m6_offset [expr {($height - $m6_pair - ($m6_count - 1) * $m6_pitch) / 2}]
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the banks' M4 supply stripes are joined from the M5 straps that cross them
set bank_masters [lsort -unique [lmap inst $banks {[$inst getMaster] getName}]]
define_pdn_grid -name banks -macro -cells $bank_masters -halo "$halo $halo $halo $halo" -grid_over_boundary
add_pdn_connect -grid banks -layers {M4 M5}
pdngen

# pins on the north edge
place_pin -pin_name clk -layer M5 -location "$centre $die_height" -pin_size {0.024 0.084} -force_to_die_boundary

set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk" ? [continue] : [$bterm getName]}
}]]
set members {}
foreach pattern {iss_* ld_* rd_* st_* bist_* *} {
    dict set members $pattern [lsearch -all -inline -glob $ports $pattern]
    set ports [lsearch -all -inline -not -glob $ports $pattern]
}

set gap 1.0
set sides [list \
    [list 1.0 [expr {$centre - $gap}] {iss_* ld_* rd_*}] \
    [list [expr {$centre + $gap}] [expr {$die_width - 1.0}] {st_* bist_* *}]]
foreach side $sides {
    lassign $side lo hi patterns
    set count [tcl::mathop::+ {*}[lmap pattern $patterns {llength [dict get $members $pattern]}]]
    set x $lo
    foreach pattern $patterns {
        set names [dict get $members $pattern]
        set span [expr {($hi - $lo) * [llength $names] / $count}]
        set_io_pin_constraint -pin_names $names -region "top:$x-[expr {$x + $span}]"
        set x [expr {$x + $span}]
    }
}
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 0.144

foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        $pin setPlacementStatus FIRM
    }
}

check_macros
report_design_area

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def

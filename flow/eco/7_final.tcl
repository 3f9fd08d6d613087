source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/top/clock_trunk.tcl

set build $::env(BUILD)

read_kit_corners
read_db $build/7_3_route.odb
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_kit_rc

# No cell moved, so the fill stays as it is.
check_placement -verbose
check_macros
check_supplies

# the database and DEF are written before extraction, which drops the router's patches
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
    set logic 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set logic 1
        }
    }
    if {!$logic} {
        lappend physical [[$inst getMaster] getName]
    }
}
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [lsort -unique $physical] $build/6_final.v

# timing on extracted wires, the functional mode at both corners and then scan shift
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vdsp_slice"} {
        lappend slices [list [$inst getName] $inst]
    }
}
write_clock_report $build/6_final.clock.rpt [lmap pair [lsort -dictionary -index 0 $slices] { lindex $pair 1 }]
report_design_area
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes $scene -digits 1
}
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the paths through the spares that the ECO uses
set used {}
set source [open $build/7_spares_used.txt]
foreach line [split [read $source] \n] {
    if {[llength $line]} {
        lappend used [lindex $line 0]
    }
}
close $source
set new_pins [get_pins -of_objects [get_cells $used] -filter "direction == output"]
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -through $new_pins -digits 1
    report_checks -path_delay min -scenes $scene -through $new_pins -digits 1
}

# The patch is not repaired here, since no cell may change, so a miss on its own paths stops the
# stage.
set misses {}
proc check_new_paths {mode kind scene} {
    set path [find_timing_paths -path_delay $kind -scenes $scene -through $::new_pins]
    if {![llength $path]} {
        return
    }
    set slack [get_property $path slack]
    puts [format "new paths, %s %s at %s: %.1f ps" $mode $kind $scene $slack]
    if {$slack < 0} {
        lappend ::misses "$mode $kind $scene"
    }
}
check_new_paths func max slow
check_new_paths func min fast

set_mode shift
read_sdc_strict $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
report_checks -path_delay min -scenes fast -digits 1
report_checks -path_delay min -scenes fast -through $new_pins -digits 1
report_worst_slack -min -digits 1
check_new_paths shift min fast

if {[llength $misses]} {
    error "the patch misses timing on its own paths ([join $misses {, }])"
}

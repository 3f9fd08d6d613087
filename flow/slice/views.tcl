source flow/common/kit.tcl

set build $::env(BUILD)
set corner $::env(CORNER)
read_kit_liberty [string toupper $corner]
read_db $::env(VIEW_DB)

# The driving cells come out of the SDC, because the model would count the clock port's driver
# into every arc. The case analysis on scan_en goes too, so that the model keeps the scan arcs
# and the top can time its chains through the slice. Each corner writes its own copy.
set source [open $::env(FUNC_SDC)]
set text [read $source]
close $source
set lines [lsearch -all -inline -not -regexp [split $text \n] {^\s*(set_driving_cell|set_case_analysis) }]
set sdc $build/views/vdsp_slice_$corner.sdc
set copy [open $sdc w]
puts $copy [join $lines \n]
close $copy

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set ::clock_tree_built $routed
read_sdc $sdc
set_kit_rc
if {$routed} {
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $build/views/vdsp_slice_$corner.spef
    read_spef $build/views/vdsp_slice_$corner.spef
} else {
    estimate_parasitics -placement
}
puts [format "mean clock arrival: %.1f" [mean_clock_arrival clk]]

write_timing_model -library_name vdsp_slice_$corner $build/views/vdsp_slice_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build/views/vdsp_slice.lef
}

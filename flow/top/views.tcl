source flow/common/kit.tcl

set build $::env(BUILD)
set corner $::env(CORNER)
read_kit_liberty [string toupper $corner]
read_db $build/6_final.odb

# Driving cells and the scan case analysis are left out, as for the slice's views, so that the
# model holds no port driver in its arcs and keeps the scan arcs.
set source [open $::env(FUNC_SDC)]
set text [read $source]
close $source
set lines [lsearch -all -inline -not -regexp [split $text \n] {^\s*(set_driving_cell|set_case_analysis) }]
set sdc $build/views/vdsp_top_$corner.sdc
set copy [open $sdc w]
puts $copy [join $lines \n]
close $copy

set ::clock_tree_built 1
read_sdc $sdc
set_kit_rc

# parasitics of the top's own nets, the slices' come with their timing views
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/views/vdsp_top_$corner.spef
read_spef $build/views/vdsp_top_$corner.spef
puts [format "mean clock arrival: %.1f" [mean_clock_arrival clk]]

write_timing_model -library_name vdsp_top_$corner $build/views/vdsp_top_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build/views/vdsp_top.lef
}

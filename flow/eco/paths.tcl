source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl

# setup and hold of the inputs of the registers that the ECO changes, on one database
read_kit_corners
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_kit_rc
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules

set pins {}
set source [open $::env(ECO_POINTS)]
foreach line [split [read $source] \n] {
    if {[regexp {^(.*):data$} [string trim $line] -> register]} {
        lappend pins [get_pins "[string map {[ \\[ ] \\]} $register]/D"]
    }
}
close $source
if {![llength $pins]} {
    error "no changed register in $::env(ECO_POINTS)"
}
foreach {kind scene} {max slow min fast} {
    foreach path [find_timing_paths -path_delay $kind -scenes $scene -to $pins -group_path_count 10] {
        puts [format "%s %s %s: %.1f ps from %s" $::env(PATHS_LABEL) $kind $scene [get_property $path slack] \
            [get_full_name [get_property $path startpoint]]]
    }
    report_checks -path_delay $kind -scenes $scene -to $pins -digits 1
}

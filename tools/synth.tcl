set top $::env(DESIGN)
set out $::env(OUT_DIR)
set kit $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

# Slow-corner LVT and RVT cells come first and the macros last, because the first file read
# sets the units.
set libs {}
foreach vt {LVT RVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend libs $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release.lib.gz
    }
    lappend libs $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(MACRO_LIBS) {
    lappend libs [string map {@corner@ ss} $macro]
}
read_liberty $libs

# flops without a scan twin, and the scan flops that the layout swaps in
set_dont_use $::env(SYNTH_DONT_USE)

# registers as written, for the equivalence check and the scan swap
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# modules kept for the cell count, optimized across
set_keep_hierarchy -all -across

# hardened blocks below this level stay instances of their timing view
set boxes {}
if {[info exists ::env(BLACKBOXES)]} {
    foreach box $::env(BLACKBOXES) {
        lappend boxes -blackbox $box
    }
}
read_rtl -top $top -library_dir $::env(RTL_DIR) {*}$boxes $::env(RTL_TOP)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/1_synth.stages
write_netlist -flat $out/1_synth.v
report_cell_usage > $out/1_synth.cells.rpt
report_design_area > $out/1_synth.area.rpt
report_checks -path_count 5 > $out/1_synth.timing.rpt
report_wns > $out/1_synth.wns.rpt

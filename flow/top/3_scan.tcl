source flow/common/kit.tcl
source flow/common/scan.tcl

set build $::env(BUILD)
read_kit_liberty SS
read_db $build/2_floorplan.odb

# the reset synchronizers keep their asynchronous flops and stay out of the chains
set skipped {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DFFASR* [[$inst getMaster] getName]]} {
        lappend skipped [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} [$inst getName]]
    }
}
scan_swap scan_en $skipped
global_connect

write_db $build/3_scan.odb
write_def $build/3_scan.def

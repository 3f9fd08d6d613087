source flow/common/kit.tcl
source flow/common/scan.tcl

set build $::env(BUILD)
read_kit_liberty SS
read_db $build/2_floorplan.odb

# The slice has no synchronizers, so no flop is left out.
scan_swap scan_en {}
global_connect

write_db $build/3_scan.odb
write_def $build/3_scan.def

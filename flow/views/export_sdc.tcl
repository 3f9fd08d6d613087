source flow/common/kit.tcl

# A mode's constraints as the final layout resolves them at one corner. The port delays follow
# the mean clock arrival, so the numbers differ by corner.
set corner $::env(CORNER)
read_kit_liberty [string toupper $corner]
read_db $::env(VIEW_DB)
set_kit_rc
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -digits 3 $::env(OUT_SDC)

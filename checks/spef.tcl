source checks/common.tcl

read_corner_liberty $::env(CORNER)
read_db $::env(DB)

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# A database before routing gets the estimate of its placement, as in the flow's own reports.
if {$routed} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(SPEF)
} else {
    puts "$::env(DB) is not routed: its parasitics are estimated from the placement"
    source $kit/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(SPEF)
}

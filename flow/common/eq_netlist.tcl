read_db $::env(DB)
set block [ord::get_db_block]

# ports that the reference leaves out, such as the scan outputs
foreach pattern $::env(REMOVE_PORTS) {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $pattern || [string match "${pattern}\\\[*" $name]} {
            odb::dbBTerm_destroy $bterm
        }
    }
}

# cells without logic, such as taps
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set logic 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set logic 1
        }
    }
    if {!$logic} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST)

source flow/common/kit.tcl

set design $::env(DESIGN)
set corner $::env(CORNER)
read_kit_liberty [string toupper $corner]
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}

if {$::env(SOURCE) eq "netlist"} {
    read_verilog $::env(NETLIST)
    link_design $design
    read_spef $::env(SPEF)
} else {
    read_verilog $::env(WRAPPER)
    link_design ${design}_view
}

# the same plain budgets on both sides: every port at the clock edge, a 20 ps input slew, no load
set clocks {}
foreach {name period} $::env(CLOCKS) {
    create_clock -name $name -period $period [get_ports $name]
    lappend clocks $name
}
set_propagated_clock [all_clocks]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks} continue
    set clock clk
    if {[string match csr_* $name] && "csr_clk" in $clocks} {
        set clock csr_clk
    }
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
    }
}

set_input_transition 20 [all_inputs]
foreach {name ports} $::env(NO_HOLD) {
    set_false_path -hold -from [get_ports $ports]
}

set out [open $::env(OUT) w]
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port in $clocks} continue
    set object [get_ports $port]
    puts $out [join [list $port [get_property $object direction] \
        [get_property $object slack_max] [get_property $object slack_min]] \t]
}
close $out
puts "wrote $::env(OUT)"

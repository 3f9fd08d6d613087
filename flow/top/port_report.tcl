source flow/common/kit.tcl
source flow/common/corners.tcl
source flow/top/clock_trunk.tcl

set build $::env(BUILD)
read_kit_corners
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_kit_rc
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules

set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
set operation_inputs [get_ports {op_valid op_data[*]}]

# worst paths from and to the ports
foreach {scene kind} {slow max fast min} {
    puts "== $scene $kind: stream inputs"
    report_checks -path_delay $kind -scenes $scene -from $stream_inputs -group_path_count 50 -endpoint_path_count 1 \
        -format end -digits 1
    puts "== $scene $kind: stream outputs"
    report_checks -path_delay $kind -scenes $scene -to $stream_outputs -group_path_count 10 -endpoint_path_count 1 \
        -format end -digits 1
    puts "== $scene $kind: operation inputs"
    report_checks -path_delay $kind -scenes $scene -from $operation_inputs -group_path_count 10 -endpoint_path_count 1 \
        -format end -digits 1
    puts "== $scene $kind: operation ready"
    report_checks -path_delay $kind -scenes $scene -to [get_ports op_ready] -format end -digits 1
}
puts "== slow max: worst stream input path"
report_checks -path_delay max -scenes slow -from $stream_inputs -fields {slew cap fanout} -digits 1

# clock arrival at the registers that take each input, against the mean
puts "== clock arrival at input registers"
set groups {}
foreach cell [get_fanout -from [concat $stream_inputs $operation_inputs] -endpoints_only -only_cells] {
    set name [get_full_name $cell]
    if {[get_pins -quiet $name/CLK] eq ""} continue
    regsub {\[[0-9]+\]\$.*$|\$.*$} $name {} group
    dict lappend groups $group $name
}
foreach scene {slow fast} {
    set mean [mean_clock_arrival clk $scene]
    puts [format "%s: mean register arrival %.1f ps" $scene $mean]
    dict for {group names} $groups {
        set arrivals {}
        foreach name $names {
            with_output_to_variable text { report_arrival -scene $scene -digits 3 $name/CLK }
            if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                error "no rising clk arrival at $name/CLK"
            }
            lappend arrivals [expr {($early + $late) / 2}]
        }
        set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "%s: %-40s %4d registers, %.1f to %.1f ps, mean %.1f (%+.1f)" $scene $group [llength $names] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $average [expr {$average - $mean}]]
    }
}

source /opt/signoff/sdc.tcl

# the speed grade's period and port budgets
source constraints/grades.tcl

# clocks
set clk_period [grade_value period]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift is off in the functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the buffer macros have a typical view only, so they get twice the cell derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# operation queue
set outside [at_mean_arrival clk]
set op_inputs [get_ports {op_valid op_data[*]}]
set_input_delay {*}$outside -max [grade_value op_in] $op_inputs
set_input_delay {*}$outside -min 0 $op_inputs
set_output_delay {*}$outside -max [grade_value op_out] [get_ports op_ready]
set_output_delay {*}$outside -min 0 [get_ports op_ready]

# stream ports
set axis_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set axis_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
set_input_delay {*}$outside -max [grade_value axis_in] $axis_inputs
set_input_delay {*}$outside -min 0 $axis_inputs
set_output_delay {*}$outside -max [grade_value axis_out] $axis_outputs
set_output_delay {*}$outside -min 0 $axis_outputs

# register port
set csr_outside [at_mean_arrival csr_clk]
set csr_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$csr_outside -max 5000 $csr_inputs
set_input_delay {*}$csr_outside -min 0 $csr_inputs
set_output_delay {*}$csr_outside -max 5000 $csr_outputs
set_output_delay {*}$csr_outside -min 0 $csr_outputs

# resets
# rst_n and csr_rst_n are asserted asynchronously and released through reset_sync, so only their
# delay to the synchronizers is bounded, to one core period, and they have no hold or removal check
set reset_inputs [get_ports {rst_n csr_rst_n}]
set_max_delay -ignore_clock_latency $clk_period -from $reset_inputs
set_false_path -hold -from $reset_inputs

# scan ports
# the chains stand still in this mode and the scan outputs are held low, so the scan ports are only
# bounded, to one core period, like the resets
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_max_delay -ignore_clock_latency $clk_period -from $scan_inputs
set_max_delay -ignore_clock_latency $clk_period -to $scan_outputs
set_false_path -hold -from $scan_inputs
set_false_path -hold -to $scan_outputs

# crossings between clk and csr_clk
# the register port hands over levels through sync_2ff, and the request it holds and the core's
# read data stay put while those levels move, so every path between the two clocks is bounded to
# one core period and has no hold check
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks csr_clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks csr_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]

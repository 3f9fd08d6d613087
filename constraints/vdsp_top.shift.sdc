source /opt/signoff/sdc.tcl

# clocks
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift, every clock gate open through its test enable
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the buffer macros have a typical view only, so they get twice the cell derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# ports of the core clock, 40% of the period each way
# chain 31 holds the csr_clk flops, so its scan ports are timed on csr_clk below
set share [expr {0.4 * $shift_period}]
set outside [at_mean_arrival clk]
set core_inputs [concat [get_ports {op_valid op_data[*] s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}] \
    [get_ports -filter {full_name != scan_in[31]} {scan_in[*]}]]
set core_outputs [concat [get_ports {op_ready m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}] \
    [get_ports -filter {full_name != scan_out[31]} {scan_out[*]}]]
set_input_delay {*}$outside -max $share $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $share $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# ports of the register clock
set csr_outside [at_mean_arrival csr_clk]
set csr_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*] scan_in[31]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*] scan_out[31]}]
set_input_delay {*}$csr_outside -max $share $csr_inputs
set_input_delay {*}$csr_outside -min 0 $csr_inputs
set_output_delay {*}$csr_outside -max $share $csr_outputs
set_output_delay {*}$csr_outside -min 0 $csr_outputs

# resets
# rst_n and csr_rst_n are asserted asynchronously and released through reset_sync, so only their
# delay to the synchronizers is bounded, to one shift period, and they have no hold or removal check
set reset_inputs [get_ports {rst_n csr_rst_n}]
set_max_delay -ignore_clock_latency $shift_period -from $reset_inputs
set_false_path -hold -from $reset_inputs

# crossings between clk and csr_clk
# the two clocks stay unrelated while shifting, and no chain crosses between them, so every
# path between them is bounded to one period and has no hold check
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk] -to [get_clocks csr_clk]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks csr_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]

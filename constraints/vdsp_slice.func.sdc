source /opt/signoff/sdc.tcl

# the speed grade's period and port budgets
source constraints/grades.tcl

# core clock
create_clock -name clk -period [grade_value period] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the banks have only a typical view, so they get twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# functional mode holds the scan shift enable low
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [grade_value slice_port] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [grade_value slice_port] $outputs
set_output_delay {*}$outside -min 0 $outputs

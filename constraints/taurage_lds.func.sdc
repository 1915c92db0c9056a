# LDS top, functional mode

# Clock
create_clock -name clk -period 990 [get_ports clk]
set_clock_uncertainty -setup 29.7 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en low, because no flop shifts in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# Port electricals
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Hold every output edge to 100 ps. The receiving blocks time these ports as
# if a buffer drove them, and without a limit the repair leaves an output on
# the slow edge of its register's wire.
set_max_transition 100 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays take a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request and configuration
set_input_delay {*}$outside -max 430 [get_ports req_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports req_* -filter "direction == input"]
set_output_delay {*}$outside -max 430 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# Return and credits
set_input_delay {*}$outside -max 475 [get_ports ret_credit]
set_input_delay {*}$outside -min 0 [get_ports ret_credit]
set return_outputs [get_ports ret_* -filter "direction == output"]
set_output_delay {*}$outside -max 475 $return_outputs
set_output_delay {*}$outside -min 0 $return_outputs

# Barrier and reset
set control_inputs [get_ports {bar_arrive_* rst_n}]
set_input_delay {*}$outside -max 380 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 380 [get_ports bar_release*]
set_output_delay {*}$outside -min 0 [get_ports bar_release*]

# Scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 380 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 380 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Cut the chain ends in this mode. They carry no functional data while scan_en
# is low, and the shift mode times them.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

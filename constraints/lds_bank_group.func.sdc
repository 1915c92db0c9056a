# Bank group, functional mode

# Clock
create_clock -name clk -period 990 [get_ports clk]
set_clock_uncertainty -setup 29.7 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en low, because no flop shifts in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# Port electricals
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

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

# Pass broadcast and grants, launched at the top 70% of a period earlier
set pass_inputs [get_ports {pass_* grant_* group_id* rst_n}]
set_input_delay {*}$outside -max 693 $pass_inputs
set_input_delay {*}$outside -min 0 $pass_inputs

# Return slice, captured at the top after 25% of a period here
set_output_delay {*}$outside -max 742 [get_ports slice_data*]
set_output_delay {*}$outside -min 0 [get_ports slice_data*]

# Scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 693 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 742 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Cut the chain ends in this mode. They carry no functional data while scan_en
# is low, and the shift mode times them.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

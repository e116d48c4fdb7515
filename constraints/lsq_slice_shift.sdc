# Times in ps, loads in fF.

# CLOCK
# Scan shift at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# GRADE
source flow/grade/grade.tcl

# TEST
# Shift mode: every scan flop takes its scan input, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 20 [all_outputs]

# PORT BUDGETS
# The chip's tester drives and samples every port within 40% of the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set input_max 4000
set output_max 4000

# INPUTS
set_input_delay {*}$outside -max $input_max [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]

# OUTPUTS
set_output_delay {*}$outside -max $output_max [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

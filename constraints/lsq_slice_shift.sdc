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
set_load 40 [all_outputs]

# PORT BUDGETS
# The chip's tester drives and samples every port within 40% of the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set input_max 4000
set output_max 4000

# INPUTS
# The functional inputs come from the top's registers over the same wires as in the functional
# mode, so their earliest data keep the functional mode's hold share (100 ps after the slice's
# mean clock); the scan, reset and slice number inputs keep none.
set input_min 100
set_input_delay {*}$outside -max $input_max [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [get_ports {core_reset slice_id* scan_in* scan_en}]
set_input_delay {*}$outside -min $input_min [get_ports {alloc_* load_valid* load_entry* load_thread* load_ssn* load_chunk* load_mask* store_valid* store_entry* store_thread* store_lsn* store_chunk* store_mask* data_* order_valid order_line* order_threads* commit_* exempt_* flush_* transfer_valid* transfer_thread* transfer_ssn* transfer_force* transfer_copy* release_*}]

# OUTPUTS
set_output_delay {*}$outside -max $output_max [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

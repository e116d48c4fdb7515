# Times in ps, loads in fF.

# CORE CLOCK
# Scan shift at 100 MHz on both clocks.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# RING CLOCK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# CLOCK CROSSINGS
# The two clocks stay asynchronous while shifting, and the handshake paths between them keep
# the functional bound of one core period.
set_max_delay 914.286 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 914.286 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold between the unrelated clocks is left to the synchronizers and the handshake.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# GRADE
source flow/grade/grade.tcl

# TEST
# Shift mode: every scan flop takes its scan input, every clock gate is open, and the
# synchronized resets are held inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# PORT BUDGETS
# The tester drives and samples every port within 40% of the shift period; the ring keeps its
# functional budget.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# RESETS
# Both reset pins are asynchronous and meet only two-flop synchronizers, as in the functional mode.
set_max_delay 914.286 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# The synchronizers resolve any arrival, so there is no hold requirement at their first stage.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CORE CLOCK PORTS
set core_inputs [get_ports {dispatch_valid dispatch_thread* dispatch_op_* store_data_valid* store_data_entry*
    store_data_thread* store_data_epoch* store_data_data* commit_valid commit_thread* commit_lsn* commit_ssn*
    flush_valid flush_thread* flush_lsn* flush_ssn* violation_ready load_addr_valid* load_addr_entry*
    load_addr_thread* load_addr_lsn* load_addr_ssn* load_addr_epoch* load_addr_addr* load_addr_size*
    store_addr_valid* store_addr_entry* store_addr_thread* store_addr_ssn* store_addr_lsn* store_addr_epoch*
    store_addr_addr* store_addr_size* forward_ready* drain_ready snoop_valid snoop_line*
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {dispatch_ready* dispatch_load_* dispatch_store_* store_data_ready* commit_ready*
    flush_ready* violation_valid violation_thread* violation_kind* violation_lsn* violation_ssn*
    violation_trap_type* load_addr_ready* store_addr_ready* forward_valid* forward_entry* forward_thread*
    forward_lsn* forward_data* forward_mask* forward_retry* drain_valid drain_addr* drain_mask* drain_data*
    drain_kind* drain_thread* drain_poison snoop_ready
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# RING CLOCK PORTS
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$ring -max 4500 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 4500 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

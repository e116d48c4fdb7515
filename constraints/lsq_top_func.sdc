# Times in ps, loads in fF.

# CORE CLOCK
create_clock -name core_clk -period 914.286 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# RING CLOCK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# CLOCK CROSSINGS
# The two clocks are asynchronous. Their only paths are the handshakes of the configuration copy
# and of the error count: request and acknowledge toggles into two-flop synchronizers, and data
# held stable from the request until the acknowledge. One core period bounds every such path, so
# the held data settles before the receiving side, two synchronizer edges after its request, takes it.
set_max_delay 914.286 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 914.286 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold between the unrelated clocks is left to the synchronizers and the handshake.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# GRADE
source flow/grade/grade.tcl

# TEST
# Functional mode: scan shift and the test-mode reset bypass are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
# The timer keeps the setup of a scan input although scan_en at 0 selects the data input. The
# equivalence check proves each level's netlist, with scan_en held at 0, equal to its RTL, which has
# no scan path, so the wires between a slice's scan pins and the next chain member carry nothing
# in this mode.
set_false_path -to [get_pins {u_slice*/scan_in*}]
set_false_path -through [get_pins {u_slice*/scan_out*}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# PORT BUDGETS
# Each budget is the neighbor's share of a flop-to-flop path, counted from the mean clock arrival
# at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# RESETS
# Both reset pins are asynchronous and meet only two-flop synchronizers at the west end, so they
# take a bound instead of a budget. One core period keeps the two synchronizers of ring_rst_n
# (ring and core side) within a core cycle of each other.
set_max_delay 914.286 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# The synchronizers resolve any arrival, so there is no hold requirement at their first stage.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# DISPATCH, WEST
set_input_delay {*}$core -max 460 [get_ports {dispatch_valid dispatch_thread* dispatch_op_*}]
set_input_delay {*}$core -min 0 [get_ports {dispatch_valid dispatch_thread* dispatch_op_*}]
set_output_delay {*}$core -max 460 [get_ports {dispatch_ready* dispatch_load_* dispatch_store_*}]
set_output_delay {*}$core -min 0 [get_ports {dispatch_ready* dispatch_load_* dispatch_store_*}]

# STORE DATA, WEST
set_input_delay {*}$core -max 460 [get_ports {store_data_valid* store_data_entry* store_data_thread* store_data_epoch* store_data_data*}]
set_input_delay {*}$core -min 0 [get_ports {store_data_valid* store_data_entry* store_data_thread* store_data_epoch* store_data_data*}]
set_output_delay {*}$core -max 460 [get_ports {store_data_ready*}]
set_output_delay {*}$core -min 0 [get_ports {store_data_ready*}]

# COMMIT, WEST
set_input_delay {*}$core -max 460 [get_ports {commit_valid commit_thread* commit_lsn* commit_ssn*}]
set_input_delay {*}$core -min 0 [get_ports {commit_valid commit_thread* commit_lsn* commit_ssn*}]
set_output_delay {*}$core -max 460 [get_ports {commit_ready*}]
set_output_delay {*}$core -min 0 [get_ports {commit_ready*}]

# FLUSH, WEST
set_input_delay {*}$core -max 460 [get_ports {flush_valid flush_thread* flush_lsn* flush_ssn*}]
set_input_delay {*}$core -min 0 [get_ports {flush_valid flush_thread* flush_lsn* flush_ssn*}]
set_output_delay {*}$core -max 460 [get_ports {flush_ready*}]
set_output_delay {*}$core -min 0 [get_ports {flush_ready*}]

# VIOLATIONS AND TRAPS, WEST
set_input_delay {*}$core -max 460 [get_ports {violation_ready}]
set_input_delay {*}$core -min 0 [get_ports {violation_ready}]
set_output_delay {*}$core -max 460 [get_ports {violation_valid violation_thread* violation_kind* violation_lsn* violation_ssn* violation_trap_type*}]
set_output_delay {*}$core -min 0 [get_ports {violation_valid violation_thread* violation_kind* violation_lsn* violation_ssn* violation_trap_type*}]

# LOAD ADDRESSES, NOTCH
set_input_delay {*}$core -max 370 [get_ports {load_addr_valid* load_addr_entry* load_addr_thread* load_addr_lsn* load_addr_ssn* load_addr_epoch* load_addr_addr* load_addr_size*}]
set_input_delay {*}$core -min 0 [get_ports {load_addr_valid* load_addr_entry* load_addr_thread* load_addr_lsn* load_addr_ssn* load_addr_epoch* load_addr_addr* load_addr_size*}]
set_output_delay {*}$core -max 370 [get_ports {load_addr_ready*}]
set_output_delay {*}$core -min 0 [get_ports {load_addr_ready*}]

# STORE ADDRESSES, NOTCH
set_input_delay {*}$core -max 370 [get_ports {store_addr_valid* store_addr_entry* store_addr_thread* store_addr_ssn* store_addr_lsn* store_addr_epoch* store_addr_addr* store_addr_size*}]
set_input_delay {*}$core -min 0 [get_ports {store_addr_valid* store_addr_entry* store_addr_thread* store_addr_ssn* store_addr_lsn* store_addr_epoch* store_addr_addr* store_addr_size*}]
set_output_delay {*}$core -max 370 [get_ports {store_addr_ready*}]
set_output_delay {*}$core -min 0 [get_ports {store_addr_ready*}]

# FORWARDING RESULTS, EAST
set_input_delay {*}$core -max 400 [get_ports {forward_ready*}]
set_input_delay {*}$core -min 0 [get_ports {forward_ready*}]
set_output_delay {*}$core -max 400 [get_ports {forward_valid* forward_entry* forward_thread* forward_lsn* forward_data* forward_mask* forward_retry*}]
set_output_delay {*}$core -min 0 [get_ports {forward_valid* forward_entry* forward_thread* forward_lsn* forward_data* forward_mask* forward_retry*}]

# DRAIN, EAST
set_input_delay {*}$core -max 400 [get_ports {drain_ready}]
set_input_delay {*}$core -min 0 [get_ports {drain_ready}]
set_output_delay {*}$core -max 400 [get_ports {drain_valid drain_addr* drain_mask* drain_data* drain_kind* drain_thread* drain_poison}]
set_output_delay {*}$core -min 0 [get_ports {drain_valid drain_addr* drain_mask* drain_data* drain_kind* drain_thread* drain_poison}]

# LINE SNOOPS, NORTH
set_input_delay {*}$core -max 500 [get_ports {snoop_valid snoop_line*}]
set_input_delay {*}$core -min 0 [get_ports {snoop_valid snoop_line*}]
set_output_delay {*}$core -max 500 [get_ports {snoop_ready}]
set_output_delay {*}$core -min 0 [get_ports {snoop_ready}]

# CONFIGURATION RING, WEST
set_input_delay {*}$ring -max 4500 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 4500 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# SCAN, WEST
# Chains 0 to 7 shift on core_clk and chain 8 on ring_clk. In this mode they carry no data, and
# take the budget of any other port.
set_input_delay {*}$core -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$ring -max 500 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 500 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

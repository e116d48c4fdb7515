# Times in ps, loads in fF.

# CLOCK
create_clock -name core_clk -period 914.286 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# GRADE
source flow/grade/grade.tcl

# TEST
# Scan shift is timed in the shift mode; here the enable holds the functional paths.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# Every output drives the band wire, up to the M7 hop over the north row of slices.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 20 [all_outputs]

# PORT BUDGETS
# Every port meets a register on both sides, so a budget is the top's share of a flop-to-flop path.
# Input: the top register's clock-to-output (61 ps at SS, 70 derated) and up to 300 um of band wire
# in three buffered stages of about 75 ps derated, so 295, taken as 300.
# Output: the band wire behind the 20 fF that the slice's own buffer drives (two stages, about 150 ps)
# and the top register's setup (43 ps derated), so 195, taken as 250 for detours in the band.
# The slice keeps 587 ps from an input pin and 637 ps to an output pin, after uncertainty.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set input_max 300
set output_max 250

# RESET AND TEST INPUTS
set_input_delay {*}$outside -max $input_max [get_ports {core_reset slice_id* scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {core_reset slice_id* scan_in*}]

# ALLOCATION
set_input_delay {*}$outside -max $input_max [get_ports {alloc_*}]
set_input_delay {*}$outside -min 0 [get_ports {alloc_*}]

# LOAD PIPES
set_input_delay {*}$outside -max $input_max [get_ports {load_valid* load_entry* load_thread* load_ssn* load_chunk* load_mask*}]
set_input_delay {*}$outside -min 0 [get_ports {load_valid* load_entry* load_thread* load_ssn* load_chunk* load_mask*}]

# STORE ADDRESS PORTS
set_input_delay {*}$outside -max $input_max [get_ports {store_valid* store_entry* store_thread* store_lsn* store_chunk* store_mask*}]
set_input_delay {*}$outside -min 0 [get_ports {store_valid* store_entry* store_thread* store_lsn* store_chunk* store_mask*}]

# STORE DATA PORTS
set_input_delay {*}$outside -max $input_max [get_ports {data_*}]
set_input_delay {*}$outside -min 0 [get_ports {data_*}]

# ORDERING SEARCH
set_input_delay {*}$outside -max $input_max [get_ports {order_valid order_line* order_threads*}]
set_input_delay {*}$outside -min 0 [get_ports {order_valid order_line* order_threads*}]

# COMMIT AND FLUSH
set_input_delay {*}$outside -max $input_max [get_ports {commit_* exempt_* flush_*}]
set_input_delay {*}$outside -min 0 [get_ports {commit_* exempt_* flush_*}]

# COMMITTED-STORE TRANSFERS
set_input_delay {*}$outside -max $input_max [get_ports {transfer_valid* transfer_thread* transfer_ssn* transfer_force* transfer_copy* release_*}]
set_input_delay {*}$outside -min 0 [get_ports {transfer_valid* transfer_thread* transfer_ssn* transfer_force* transfer_copy* release_*}]

# FORWARDING CANDIDATES
set_output_delay {*}$outside -max $output_max [get_ports {forward_*}]
set_output_delay {*}$outside -min 0 [get_ports {forward_*}]

# SEARCH RESULTS
set_output_delay {*}$outside -max $output_max [get_ports {store_hit* order_hit* order_lsn*}]
set_output_delay {*}$outside -min 0 [get_ports {store_hit* order_hit* order_lsn*}]

# FREED ENTRIES
set_output_delay {*}$outside -max $output_max [get_ports {load_freed* store_dropped* store_atomic*}]
set_output_delay {*}$outside -min 0 [get_ports {load_freed* store_dropped* store_atomic*}]

# TRANSFER RESULTS
set_output_delay {*}$outside -max $output_max [get_ports {transfer_found* transfer_index* transfer_chunk* transfer_mask* transfer_half* transfer_kind* transfer_ready* transfer_read_copy*}]
set_output_delay {*}$outside -min 0 [get_ports {transfer_found* transfer_index* transfer_chunk* transfer_mask* transfer_half* transfer_kind* transfer_ready* transfer_read_copy*}]

# STORE DATA READS
set_output_delay {*}$outside -max $output_max [get_ports {copy_data* copy_parity*}]
set_output_delay {*}$outside -min 0 [get_ports {copy_data* copy_parity*}]

# SCAN OUTPUTS
set_output_delay {*}$outside -max $output_max [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]

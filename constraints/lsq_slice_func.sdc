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
# Every output drives a band wire, up to the M7 hop over the north row of slices: on the routed top
# of the run record "Top: closure by class, second round" the slices' output nets carry 15 fF at the
# median, 30 fF at the 90th percentile and 38 fF at the 99th, so the slice drives 40 fF.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 40 [all_outputs]

# PORT BUDGETS
# Every port meets a register on both sides, so a budget is the top's share of a flop-to-flop path,
# counted from the slice's mean clock arrival. The shares come from the routed top (run record
# "Top: closure by class, second round"), read at each slice pin in flat timing with the slices'
# views: from a top register's clock to the pin, less the slice's mean register clock.
# Inputs: the broadcast from the NE block to the far slices takes up to 764 ps at SS (store_chunk
# at slice 0), so the top's share is 700 ps and the slice keeps 187 ps after uncertainty, for its
# input buffer and register beside the pin. The earliest data reach a pin 60 ps or more after the
# slice's mean clock at SS, and 30 ps or more at FF (load_ssn at slice 1, beside the NE block); the
# top takes the hold share up to 100 ps, with hold cells where its wires are short, so that the
# slice's input registers need none.
# Outputs: the answer and merge columns lie up to 400 um from the far slices, and the top's share
# from the pin to its register's setup reads up to 680 ps at SS (copy_data and transfer_chunk of
# slice 2), so the top's share is 650 ps and the slice keeps 237 ps from its clock.
# The valid inputs of the ports and the ordering search enable the clock gates of their input
# registers. A gate's clock arrives about 200 ps before the registers' mean and its setup is 69 ps,
# so the top's share there is 560 ps (it reads 542 to 678 ps on that layout).
# Reset, slice number and scan inputs keep the share of a plain band wire, 300 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set input_max 700
set input_min 100
set gate_max 560
set output_max 650
set local_max 300

# RESET AND TEST INPUTS
set_input_delay {*}$outside -max $local_max [get_ports {core_reset slice_id* scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {core_reset slice_id* scan_in*}]

# ALLOCATION
set_input_delay {*}$outside -max $input_max [get_ports {alloc_*}]
set_input_delay {*}$outside -min $input_min [get_ports {alloc_*}]

# LOAD PIPES
set_input_delay {*}$outside -max $gate_max [get_ports {load_valid*}]
set_input_delay {*}$outside -max $input_max [get_ports {load_entry* load_thread* load_ssn* load_chunk* load_mask*}]
set_input_delay {*}$outside -min $input_min [get_ports {load_valid* load_entry* load_thread* load_ssn* load_chunk* load_mask*}]

# STORE ADDRESS PORTS
set_input_delay {*}$outside -max $gate_max [get_ports {store_valid*}]
set_input_delay {*}$outside -max $input_max [get_ports {store_entry* store_thread* store_lsn* store_chunk* store_mask*}]
set_input_delay {*}$outside -min $input_min [get_ports {store_valid* store_entry* store_thread* store_lsn* store_chunk* store_mask*}]

# STORE DATA PORTS
set_input_delay {*}$outside -max $gate_max [get_ports {data_valid*}]
set_input_delay {*}$outside -max $input_max [get_ports {data_entry* data_data* data_inject*}]
set_input_delay {*}$outside -min $input_min [get_ports {data_*}]

# ORDERING SEARCH
set_input_delay {*}$outside -max $gate_max [get_ports {order_valid}]
set_input_delay {*}$outside -max $input_max [get_ports {order_line* order_threads*}]
set_input_delay {*}$outside -min $input_min [get_ports {order_valid order_line* order_threads*}]

# COMMIT AND FLUSH
set_input_delay {*}$outside -max $input_max [get_ports {commit_* exempt_* flush_*}]
set_input_delay {*}$outside -min $input_min [get_ports {commit_* exempt_* flush_*}]

# COMMITTED-STORE TRANSFERS
set_input_delay {*}$outside -max $input_max [get_ports {transfer_valid* transfer_thread* transfer_ssn* transfer_force* transfer_copy* release_*}]
set_input_delay {*}$outside -min $input_min [get_ports {transfer_valid* transfer_thread* transfer_ssn* transfer_force* transfer_copy* release_*}]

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
set_output_delay {*}$outside -max $local_max [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]

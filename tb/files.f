rtl/lsq_pkg.sv
rtl/lsq_clock_gate.sv
rtl/lsq_sync.sv
rtl/lsq_reset_sync.sv
rtl/lsq_sram_32x46.sv
rtl/lsq_sram_64x64.sv
rtl/lsq_load_queue.sv
rtl/lsq_store_queue.sv
rtl/lsq_store_data.sv
rtl/lsq_slice.sv
rtl/lsq_west_port.sv
rtl/lsq_port_stage.sv
rtl/lsq_alloc.sv
rtl/lsq_forward_merge.sv
rtl/lsq_violation.sv
rtl/lsq_order_seq.sv
rtl/lsq_csb.sv
rtl/lsq_ring_node.sv
rtl/lsq_config_sync.sv
rtl/lsq_top.sv
model/ICGx1_ASAP7_75t_L.v
model/fakeregfile_32x46.v
model/fakeregfile_64x64.v
tb/lsq_ref_model.sv
tb/lsq_tb.sv

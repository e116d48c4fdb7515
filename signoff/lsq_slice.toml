include = "signoff/lsq_slice.limits.toml"
design = "designs/lsq_slice.json"

[files]
synth = "build/lsq_slice/synth/lsq_slice.v"
def = "build/lsq_slice/final/lsq_slice.def"
gds = "build/lsq_slice/final/lsq_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsq_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsq_slice_shift.sdc"]

# DIRECTED RUN BEYOND THE TWELVE
# A flush that drops a thread's only atomic at the edge of a snoop of its oldest load's line.
[[extra_bench]]
top = "lsq_tb"
files = ["rtl/lsq_sync.sv", "rtl/lsq_reset_sync.sv", "rtl/lsq_sram_64x64.sv", "rtl/lsq_west_port.sv", "rtl/lsq_port_stage.sv", "rtl/lsq_alloc.sv", "rtl/lsq_forward_merge.sv", "rtl/lsq_violation.sv", "rtl/lsq_order_seq.sv", "rtl/lsq_csb.sv", "rtl/lsq_ring_node.sv", "rtl/lsq_config_sync.sv", "rtl/lsq_top.sv", "tb/lsq_ref_model.sv", "tb/lsq_tb.sv", "model/fakeregfile_64x64.v"]
plusargs = ["+test=random +seed=28"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.v"]

# In the bench around the slice only
[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# PORT BUDGETS
# Flop to flop across the boundary, counted from the slice's mean clock arrival. The shares are
# re-derived from the routed top: up to 0.7 ns for the top's broadcast to the far slices, 0.56 ns
# for the valid inputs that enable the input registers' clock gates, 0.65 ns for the outputs to the
# answer and merge columns, and a hold share of 0.1 ns that the top keeps on every data input.
# Reset, slice number and scan ports keep the band wire's 0.3 ns and 0.25 ns. The derivation
# stands beside the budgets in the functional constraints.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.1, 0.300]
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["alloc_*", "load_entry*", "load_thread*", "load_ssn*", "load_chunk*", "load_mask*",
        "store_entry*", "store_thread*", "store_lsn*", "store_chunk*", "store_mask*",
        "data_entry*", "data_data*", "data_inject*", "order_line*", "order_threads*",
        "commit_*", "exempt_*", "flush_*", "transfer_valid*", "transfer_thread*", "transfer_ssn*",
        "transfer_force*", "transfer_copy*", "release_*"]
modes = ["func"]
input_ns = [0.1, 0.700]

[[timing.port]]
name = ["load_valid*", "store_valid*", "data_valid*", "order_valid"]
modes = ["func"]
input_ns = [0.1, 0.560]

[[timing.port]]
name = ["forward_*", "store_hit*", "order_hit*", "order_lsn*", "load_freed*", "store_dropped*",
        "store_atomic*", "transfer_found*", "transfer_index*", "transfer_chunk*", "transfer_mask*",
        "transfer_half*", "transfer_kind*", "transfer_ready*", "transfer_read_copy*", "copy_data*",
        "copy_parity*"]
modes = ["func"]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.1, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["core_clk"]
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 40.0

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
# Flop to flop across the boundary: an input has the top register's clock-to-output and up to 300 um
# of band wire ahead of it, an output the band wire behind its 20 fF and the top register's setup.
# The derivation stands beside the budgets in the functional constraints.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["core_clk"]
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 20.0

include = ["signoff/lsq_top.limits.toml", "signoff/lsq_top_bumps.toml"]
design = "design.json"
patience = 3

# Where the levels were built; -D build=FOLDER points at another build.
[vars]
build = "build"

[files]
synth = "$build/lsq_top/synth/lsq_top.v"
def = "$build/lsq_top/final/lsq_top.def"
gds = "$build/lsq_top/final/lsq_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsq_top_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.v"]

# Inside the slices
[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.v"]

# The hardened slice, with views written from its own layout one corner at a time
[[macro]]
name = "lsq_slice"
lef = "$build/lsq_slice/abstract/lsq_slice.lef"
gds = "$build/lsq_slice/final/lsq_slice.gds"
lib = { slow = "$build/lsq_slice/abstract/lsq_slice_SS.lib", typical = "$build/lsq_slice/abstract/lsq_slice_TT.lib", fast = "$build/lsq_slice/abstract/lsq_slice_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains, the slices' included, are stitched after global placement; each slice's scan inputs then hang on the chain ahead of it, which only the shift mode reads"

# CLOCK AND RESET CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.config_request", "u_config_sync.config_acknowledge", "u_config_sync.count_request", "u_config_sync.count_acknowledge"]
reason = "request and acknowledge toggles of the configuration and error-count handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.held_load_limit", "u_config_sync.held_store_limit", "u_config_sync.held_combine_enable", "u_config_sync.held_inject", "u_config_sync.held_error_count"]
reason = "held stable from a request toggle until its acknowledge; the receiving copy loads only when the synchronized request differs from its acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops in every domain that it resets (ring_rst_n also on core_clk for the configuration copies)"

# DIRECTED RUN BEYOND THE TWELVE
# A flush that drops a thread's only atomic at the edge of a snoop of its oldest load's line.
[[extra_bench]]
top = "lsq_tb"
files = ["model/fakeregfile_64x64.v", "model/fakeregfile_32x46.v", "tb/lsq_ref_model.sv", "tb/lsq_tb.sv"]
plusargs = ["+test=random +seed=28"]

# COVERAGE
[[coverage.exclude]]
module = "lsq_csb"
text = ["errors_waiting <= (errors_left > 4'd7)"]
reason = "the count saturates only with eight errors waiting, while one leaves each cycle. A transfer-read error restarts its thread, whose next answer comes at least nine cycles later, so at most eight such errors arrive in any nine cycles. A drain-read error needs a bit of the buffer memory to flip, because the buffer forms its parity from the data it writes."

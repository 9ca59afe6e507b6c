# ----------------------------------------------------------------
# spc_slice.toml  Sign-off configuration of the slice
# ----------------------------------------------------------------
include = "signoff/spc_slice.limits.toml"
design  = "designs/spc_slice.json"

[files]
synth = "build/spc_slice/synth.v"
def   = "build/spc_slice/final.def"
gds   = "build/spc_slice/final.gds"

# ================================================================
# Corners beyond the locked three
# ================================================================
# At 1.60 V the kit's cells are slowest cold, so setup is timed at
# both ends of the temperature range, with the slow extraction
[[corner]]
name = "ss_n40C_1v60"
role = "slow"
rc   = "max"

[[corner]]
name = "ss_n40C_1v76"
role = "slow"
rc   = "max"

# ================================================================
# Modes
# ================================================================
[[mode]]
name = "func"
sdc  = ["constraints/spc_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spc_slice.shift.sdc"]

# ================================================================
# Port budgets of the slice (specification section 9.1)
# ================================================================

# Cluster port
[[timing.port]]
name      = "clu_*"
modes     = ["func"]
input_ns  = [-0.2, 6.6]

[[timing.port]]
name      = "clu_*"
modes     = ["shift"]
input_ns  = [-0.2, 21.6]

# Edge exchange
[[timing.port]]
name      = "left_in*"
modes     = ["func"]
input_ns  = [0.05, 3.3]

[[timing.port]]
name      = "left_in*"
modes     = ["shift"]
input_ns  = [0.05, 3.3]

[[timing.port]]
name      = "right_in*"
modes     = ["func"]
input_ns  = [0.05, 3.3]

[[timing.port]]
name      = "right_in*"
modes     = ["shift"]
input_ns  = [0.05, 3.3]

[[timing.port]]
name      = "left_out*"
modes     = ["func"]
output_ns = [-0.05, 8.8]

[[timing.port]]
name      = "left_out*"
modes     = ["shift"]
output_ns = [-0.05, 46.3]

[[timing.port]]
name      = "right_out*"
modes     = ["func"]
output_ns = [-0.05, 8.8]

[[timing.port]]
name      = "right_out*"
modes     = ["shift"]
output_ns = [-0.05, 46.3]

# Crossing
[[timing.port]]
name      = "bx_*"
modes     = ["func"]
input_ns  = [0.15, 4.4]

[[timing.port]]
name      = "bx_*"
modes     = ["shift"]
input_ns  = [0.15, 4.4]

# Stub queue
[[timing.port]]
name      = "stub_credit*"
modes     = ["func"]
input_ns  = [0.05, 2.4]

[[timing.port]]
name      = "stub_credit*"
modes     = ["shift"]
input_ns  = [0.05, 2.4]

[[timing.port]]
name      = "stub_valid*"
modes     = ["func"]
output_ns = [-0.1, 5.2]

[[timing.port]]
name      = "stub_valid*"
modes     = ["shift"]
output_ns = [-0.1, 5.2]

[[timing.port]]
name      = "stub_data*"
modes     = ["func"]
output_ns = [-0.1, 5.2]

[[timing.port]]
name      = "stub_data*"
modes     = ["shift"]
output_ns = [-0.1, 5.2]

# Window registers
[[timing.port]]
name      = "cfg_wr"
modes     = ["func"]
input_ns  = [-0.05, 3.5]

[[timing.port]]
name      = "cfg_wr"
modes     = ["shift"]
input_ns  = [-0.05, 3.5]

[[timing.port]]
name      = "cfg_rd"
modes     = ["func"]
input_ns  = [-0.05, 3.5]

[[timing.port]]
name      = "cfg_rd"
modes     = ["shift"]
input_ns  = [-0.05, 3.5]

[[timing.port]]
name      = "cfg_addr*"
modes     = ["func"]
input_ns  = [-0.05, 3.5]

[[timing.port]]
name      = "cfg_addr*"
modes     = ["shift"]
input_ns  = [-0.05, 3.5]

[[timing.port]]
name      = "cfg_wdata*"
modes     = ["func"]
input_ns  = [-0.05, 3.5]

[[timing.port]]
name      = "cfg_wdata*"
modes     = ["shift"]
input_ns  = [-0.05, 3.5]

[[timing.port]]
name      = "cfg_rdata*"
modes     = ["func"]
output_ns = [-0.05, 2.7]

[[timing.port]]
name      = "cfg_rdata*"
modes     = ["shift"]
output_ns = [-0.05, 2.7]

# Synchronized reset, straight from the top pin in shift
[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.35, 5.5]

[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [0.95, 28.1]

# Scan ports
[[timing.port]]
name      = "scan_en"
modes     = ["func"]
input_ns  = [0.0, 7.7]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 7.7]

[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.0, 33.4]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 22.7]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.1, 7.9]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.1, 22.9]

# Drive and load on every port
[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# ================================================================
# Scan
# ================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

# ================================================================
# Memories seen by the top-level bench
# ================================================================
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/macro_access_pkg.sv", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/macro_access_pkg.sv", "tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/macro_access_pkg.sv", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# ================================================================
# Structure
# ================================================================
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "test_mode"]
reason = "window bounds are five bits wide, so bits 7:5 and 15:13 of a register write carry nothing; the slice has no test-mode logic of its own, and the port is kept for the scan interface of the plan"

# ================================================================
# Power analysis
# ================================================================
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "saturated_from_ns"
to_ns    = "saturated_to_ns"

# ----------------------------------------------------------------
# spc_top.toml  Sign-off configuration of the correlator top
# ----------------------------------------------------------------
include = "signoff/spc_top.limits.toml"
design  = "designs/spc_top.json"
patience = 3

[files]
synth = "build/spc_top/synth.v"
def   = "build/spc_top/final.def"
gds   = "build/spc_top/final.gds"

# ================================================================
# Modes
# ================================================================
[[mode]]
name = "func"
sdc  = ["constraints/spc_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spc_top.shift.sdc"]

# ================================================================
# Hardened slice and memories
# ================================================================
[[macro]]
name = "spc_slice"
lef  = "build/spc_slice/spc_slice.lef"
gds  = "build/spc_slice/final.gds"
lib  = { slow = "build/spc_slice/spc_slice_ss_100C_1v60.lib", typical = "build/spc_slice/spc_slice_tt_025C_1v80.lib", fast = "build/spc_slice/spc_slice_ff_n40C_1v95.lib" }

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef   = "build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# ================================================================
# Scan
# ================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

# ================================================================
# Power analysis
# ================================================================
[power]
mode     = "func"
workload = "test=workload"

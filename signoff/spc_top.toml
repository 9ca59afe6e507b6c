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
sdc  = ["constraints/spc_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spc_top.shift.sdc"]

# ================================================================
# Bench beyond its twelve runs
# ================================================================
# The bench holds twelve runs, so the run of the SRAM selects in test
# mode (R31) stands beside it
[[extra_bench]]
top      = "spc_tb"
files    = ["tb/spc_tb.sv"]
plusargs = ["+test=scan_hold"]

# ================================================================
# Hardened slice and memories
# ================================================================
# Each corner takes the slice view written at that corner, by name
[[macro]]
name = "spc_slice"
lef  = "build/spc_slice/spc_slice.lef"
gds  = "build/spc_slice/final.gds"
lib  = { ss_100C_1v60 = "build/spc_slice/spc_slice_ss_100C_1v60.lib", ss_n40C_1v60 = "build/spc_slice/spc_slice_ss_n40C_1v60.lib", ss_n40C_1v76 = "build/spc_slice/spc_slice_ss_n40C_1v76.lib", tt_025C_1v80 = "build/spc_slice/spc_slice_tt_025C_1v80.lib", ff_n40C_1v95 = "build/spc_slice/spc_slice_ff_n40C_1v95.lib" }

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/macro_access_pkg.sv", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef   = "build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/macro_access_pkg.sv", "tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/macro_access_pkg.sv", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# ================================================================
# SRAM pins with a slew limit that no cell meets
# ================================================================
[[timing.macro_pin]]
name   = ["u_hit_buf**/addr0*", "u_hit_buf**/addr1*", "u_hit_buf**/wmask0*",
          "u_bend_lut*/addr0*", "u_bend_lut*/addr1*", "u_bend_lut*/wmask0*",
          "u_time_ofs*/addr0*", "u_time_ofs*/addr1*", "u_time_ofs*/wmask0*"]
reason = "the macros' views limit address and mask slew to 0.04 ns, which no cell of the kit drives; the SDC holds these pins to 0.5 ns like the macros' other inputs"

# ================================================================
# Scan
# ================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

# ================================================================
# Structure
# ================================================================
[[allow]]
what   = "latch"
names  = ["scan_lockup_7"]
reason = "lockup latch where chain 7 passes from clk to sc_clk; it holds the last clk flop's bit for the low phase of clk, and only scan data passes it"

[[allow]]
what   = "unread_input"
names  = [
          "thit_data[9]", "thit_data[10]", "thit_data[11]", "thit_data[12]", "thit_data[13]", "thit_data[20]",
          "thit_data[41]", "thit_data[42]", "thit_data[43]", "thit_data[44]", "thit_data[45]", "thit_data[52]",
          "thit_data[53]", "thit_data[54]", "thit_data[55]", "thit_data[56]", "thit_data[57]", "thit_data[58]",
          "thit_data[59]", "thit_data[60]", "thit_data[61]", "thit_data[62]", "thit_data[73]", "thit_data[74]",
          "thit_data[75]", "thit_data[76]", "thit_data[77]", "thit_data[84]", "thit_data[85]", "thit_data[86]",
          "thit_data[87]", "thit_data[88]", "thit_data[89]", "thit_data[90]", "thit_data[91]", "thit_data[92]",
          "thit_data[93]", "thit_data[94]", "thit_data[105]", "thit_data[106]", "thit_data[107]", "thit_data[108]",
          "thit_data[109]", "thit_data[116]", "thit_data[117]", "thit_data[118]", "thit_data[119]", "thit_data[120]",
          "thit_data[121]", "thit_data[122]", "thit_data[123]", "thit_data[124]", "thit_data[125]", "thit_data[126]",
]
reason = "the reserved bits 13:9 of every hit slot, zone bit 0 of slot 0, and the zone and crossing fields of slots 1 to 3 repeat what slot 0 and the slot position already give: the beat is taken from bit 21 of slot 0 and the crossing from slot 0 of beat 0"

# ================================================================
# Clock-domain crossings
# ================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.done", "u_cfg.request"]
reason = "request and acknowledge of the four-phase register port handshake, each a level through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.held_addr", "u_cfg.held_wdata", "u_cfg.held_we"]
reason = "address, data and write enable are held from the accepted request until the acknowledge falls, and the clk side loads them only after the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.result"]
reason = "read data is held from the end of the access until the request falls, and the sc_clk side loads it only after the synchronised acknowledge"

# ================================================================
# Power analysis
# ================================================================
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "saturated_from_ns"
to_ns    = "saturated_to_ns"

# Feed points at both ends of every met5 strap, on the left and right die
# edges
# Feed points generated by scripts/power_sources.py from the final DEF
sources.VPWR = [
  ["met5", 0.8, 5.1], ["met5", 2942.28, 5.1],
  ["met5", 0.8, 32.83], ["met5", 2942.28, 32.83],
  ["met5", 0.8, 58.6], ["met5", 2942.28, 58.6],
  ["met5", 0.8, 85.8], ["met5", 2942.28, 85.8],
  ["met5", 0.8, 113], ["met5", 2942.28, 113],
  ["met5", 0.8, 140.2], ["met5", 2942.28, 140.2],
  ["met5", 0.8, 167.4], ["met5", 2942.28, 167.4],
  ["met5", 0.8, 194.6], ["met5", 2942.28, 194.6],
  ["met5", 0.8, 221.8], ["met5", 2942.28, 221.8],
  ["met5", 0.8, 249], ["met5", 2942.28, 249],
  ["met5", 0.8, 276.2], ["met5", 2942.28, 276.2],
  ["met5", 0.8, 303.4], ["met5", 2942.28, 303.4],
  ["met5", 0.8, 330.6], ["met5", 2942.28, 330.6],
  ["met5", 0.8, 357.8], ["met5", 2942.28, 357.8],
  ["met5", 0.8, 385], ["met5", 2942.28, 385],
  ["met5", 0.8, 412.2], ["met5", 2942.28, 412.2],
  ["met5", 0.8, 439.4], ["met5", 2942.28, 439.4],
  ["met5", 0.8, 466.6], ["met5", 2942.28, 466.6],
  ["met5", 0.8, 493.8], ["met5", 2942.28, 493.8],
  ["met5", 0.8, 521], ["met5", 2942.28, 521],
  ["met5", 0.8, 548.2], ["met5", 2942.28, 548.2],
  ["met5", 0.8, 575.4], ["met5", 2942.28, 575.4],
  ["met5", 0.8, 602.6], ["met5", 2942.28, 602.6],
  ["met5", 0.8, 629.8], ["met5", 2942.28, 629.8],
  ["met5", 0.8, 657], ["met5", 2942.28, 657],
  ["met5", 0.8, 684.2], ["met5", 2942.28, 684.2],
  ["met5", 0.8, 704.67], ["met5", 2942.28, 704.67],
  ["met5", 0.8, 711.4], ["met5", 2942.28, 711.4],
  ["met5", 0.8, 738.6], ["met5", 2942.28, 738.6],
  ["met5", 0.8, 765.8], ["met5", 2942.28, 765.8],
  ["met5", 0.8, 793], ["met5", 2942.28, 793],
  ["met5", 0.8, 820.2], ["met5", 2942.28, 820.2],
  ["met5", 0.8, 847.4], ["met5", 2942.28, 847.4],
  ["met5", 0.8, 874.6], ["met5", 2942.28, 874.6],
  ["met5", 0.8, 901.8], ["met5", 2942.28, 901.8],
  ["met5", 0.8, 929], ["met5", 2942.28, 929],
  ["met5", 0.8, 956.2], ["met5", 2942.28, 956.2],
  ["met5", 0.8, 983.4], ["met5", 2942.28, 983.4],
  ["met5", 0.8, 1010.6], ["met5", 2942.28, 1010.6],
  ["met5", 0.8, 1037.8], ["met5", 2942.28, 1037.8],
  ["met5", 0.8, 1065], ["met5", 2942.28, 1065],
  ["met5", 0.8, 1092.2], ["met5", 2942.28, 1092.2],
  ["met5", 0.8, 1119.4], ["met5", 2942.28, 1119.4],
  ["met5", 0.8, 1146.6], ["met5", 2942.28, 1146.6],
  ["met5", 0.8, 1173.8], ["met5", 2942.28, 1173.8],
  ["met5", 0.8, 1201], ["met5", 2942.28, 1201],
  ["met5", 0.8, 1228.2], ["met5", 2942.28, 1228.2],
  ["met5", 0.8, 1255.4], ["met5", 2942.28, 1255.4],
  ["met5", 0.8, 1282.6], ["met5", 2942.28, 1282.6],
  ["met5", 0.8, 1309.8], ["met5", 2942.28, 1309.8],
  ["met5", 0.8, 1337], ["met5", 2942.28, 1337],
  ["met5", 0.8, 1364.2], ["met5", 2942.28, 1364.2],
  ["met5", 0.8, 1391.4], ["met5", 2942.28, 1391.4],
  ["met5", 0.8, 1418.6], ["met5", 2942.28, 1418.6],
  ["met5", 0.8, 1445.8], ["met5", 2942.28, 1445.8],
  ["met5", 0.8, 1473], ["met5", 2942.28, 1473],
  ["met5", 0.8, 1500.2], ["met5", 2942.28, 1500.2],
  ["met5", 0.8, 1527.4], ["met5", 2942.28, 1527.4],
  ["met5", 0.8, 1554.6], ["met5", 2942.28, 1554.6],
  ["met5", 0.8, 1581.8], ["met5", 2942.28, 1581.8],
  ["met5", 0.8, 1609], ["met5", 2942.28, 1609],
  ["met5", 0.8, 1636.2], ["met5", 2942.28, 1636.2],
  ["met5", 0.8, 1663.4], ["met5", 2942.28, 1663.4],
  ["met5", 0.8, 1690.6], ["met5", 2942.28, 1690.6],
  ["met5", 0.8, 1717.8], ["met5", 2942.28, 1717.8],
  ["met5", 0.8, 1745], ["met5", 2942.28, 1745],
  ["met5", 0.8, 1772.2], ["met5", 2942.28, 1772.2],
  ["met5", 0.8, 1799.4], ["met5", 2942.28, 1799.4],
  ["met5", 0.8, 1826.6], ["met5", 2942.28, 1826.6],
]
sources.VGND = [
  ["met5", 0.8, 18.7], ["met5", 2942.28, 18.7],
  ["met5", 0.8, 29.43], ["met5", 2942.28, 29.43],
  ["met5", 0.8, 45], ["met5", 2942.28, 45],
  ["met5", 0.8, 72.2], ["met5", 2942.28, 72.2],
  ["met5", 0.8, 99.4], ["met5", 2942.28, 99.4],
  ["met5", 0.8, 126.6], ["met5", 2942.28, 126.6],
  ["met5", 0.8, 153.8], ["met5", 2942.28, 153.8],
  ["met5", 0.8, 181], ["met5", 2942.28, 181],
  ["met5", 0.8, 208.2], ["met5", 2942.28, 208.2],
  ["met5", 0.8, 235.4], ["met5", 2942.28, 235.4],
  ["met5", 0.8, 262.6], ["met5", 2942.28, 262.6],
  ["met5", 0.8, 289.8], ["met5", 2942.28, 289.8],
  ["met5", 0.8, 317], ["met5", 2942.28, 317],
  ["met5", 0.8, 344.2], ["met5", 2942.28, 344.2],
  ["met5", 0.8, 371.4], ["met5", 2942.28, 371.4],
  ["met5", 0.8, 398.6], ["met5", 2942.28, 398.6],
  ["met5", 0.8, 425.8], ["met5", 2942.28, 425.8],
  ["met5", 0.8, 453], ["met5", 2942.28, 453],
  ["met5", 0.8, 480.2], ["met5", 2942.28, 480.2],
  ["met5", 0.8, 507.4], ["met5", 2942.28, 507.4],
  ["met5", 0.8, 534.6], ["met5", 2942.28, 534.6],
  ["met5", 0.8, 561.8], ["met5", 2942.28, 561.8],
  ["met5", 0.8, 589], ["met5", 2942.28, 589],
  ["met5", 0.8, 616.2], ["met5", 2942.28, 616.2],
  ["met5", 0.8, 643.4], ["met5", 2942.28, 643.4],
  ["met5", 0.8, 670.6], ["met5", 2942.28, 670.6],
  ["met5", 0.8, 697.8], ["met5", 2942.28, 697.8],
  ["met5", 0.8, 725], ["met5", 2942.28, 725],
  ["met5", 0.8, 752.2], ["met5", 2942.28, 752.2],
  ["met5", 0.8, 779.4], ["met5", 2942.28, 779.4],
  ["met5", 0.8, 806.6], ["met5", 2942.28, 806.6],
  ["met5", 0.8, 833.8], ["met5", 2942.28, 833.8],
  ["met5", 0.8, 861], ["met5", 2942.28, 861],
  ["met5", 0.8, 888.2], ["met5", 2942.28, 888.2],
  ["met5", 0.8, 915.4], ["met5", 2942.28, 915.4],
  ["met5", 0.8, 942.6], ["met5", 2942.28, 942.6],
  ["met5", 0.8, 969.8], ["met5", 2942.28, 969.8],
  ["met5", 0.8, 997], ["met5", 2942.28, 997],
  ["met5", 0.8, 1024.2], ["met5", 2942.28, 1024.2],
  ["met5", 0.8, 1051.4], ["met5", 2942.28, 1051.4],
  ["met5", 0.8, 1078.6], ["met5", 2942.28, 1078.6],
  ["met5", 0.8, 1105.8], ["met5", 2942.28, 1105.8],
  ["met5", 0.8, 1133], ["met5", 2942.28, 1133],
  ["met5", 0.8, 1160.2], ["met5", 2942.28, 1160.2],
  ["met5", 0.8, 1187.4], ["met5", 2942.28, 1187.4],
  ["met5", 0.8, 1214.6], ["met5", 2942.28, 1214.6],
  ["met5", 0.8, 1241.8], ["met5", 2942.28, 1241.8],
  ["met5", 0.8, 1269], ["met5", 2942.28, 1269],
  ["met5", 0.8, 1296.2], ["met5", 2942.28, 1296.2],
  ["met5", 0.8, 1323.4], ["met5", 2942.28, 1323.4],
  ["met5", 0.8, 1350.6], ["met5", 2942.28, 1350.6],
  ["met5", 0.8, 1377.8], ["met5", 2942.28, 1377.8],
  ["met5", 0.8, 1405], ["met5", 2942.28, 1405],
  ["met5", 0.8, 1432.2], ["met5", 2942.28, 1432.2],
  ["met5", 0.8, 1459.4], ["met5", 2942.28, 1459.4],
  ["met5", 0.8, 1486.6], ["met5", 2942.28, 1486.6],
  ["met5", 0.8, 1513.8], ["met5", 2942.28, 1513.8],
  ["met5", 0.8, 1541], ["met5", 2942.28, 1541],
  ["met5", 0.8, 1568.2], ["met5", 2942.28, 1568.2],
  ["met5", 0.8, 1595.4], ["met5", 2942.28, 1595.4],
  ["met5", 0.8, 1622.6], ["met5", 2942.28, 1622.6],
  ["met5", 0.8, 1649.8], ["met5", 2942.28, 1649.8],
  ["met5", 0.8, 1677], ["met5", 2942.28, 1677],
  ["met5", 0.8, 1704.2], ["met5", 2942.28, 1704.2],
  ["met5", 0.8, 1731.4], ["met5", 2942.28, 1731.4],
  ["met5", 0.8, 1758.6], ["met5", 2942.28, 1758.6],
  ["met5", 0.8, 1785.8], ["met5", 2942.28, 1785.8],
  ["met5", 0.8, 1813], ["met5", 2942.28, 1813],
  ["met5", 0.8, 1840.2], ["met5", 2942.28, 1840.2],
]
# End of the generated feed points

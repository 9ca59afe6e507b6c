// ----------------------------------------------------------------
// spc_sram_bend.sv  Bend table, 1024 words of 8 bits
// ----------------------------------------------------------------

module spc_sram_bend (
  input  logic        clk,
  input  logic        test_mode,

  input  logic        sel0,
  input  logic        write0,
  input  logic [9:0]  addr0,
  input  logic [7:0]  wdata0,
  output logic [7:0]  rdata0,

  input  logic        sel1,
  input  logic [9:0]  addr1,
  output logic [7:0]  rdata1
);

  // Neither port is selected while test_mode is high, so that scan shift
  // and capture leave the contents as they were.
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
    .csb0   (!sel0 || test_mode),
    .web0   (!write0),
    .wmask0 (1'b1),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (rdata0),
    .clk1   (clk),
    .csb1   (!sel1 || test_mode),
    .addr1  (addr1),
    .dout1  (rdata1)
  );

endmodule

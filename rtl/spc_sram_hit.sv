// ----------------------------------------------------------------
// spc_sram_hit.sv  Hit buffer, 512 words of 32 bits
// ----------------------------------------------------------------

module spc_sram_hit (
  input  logic        clk,
  input  logic        test_mode,

  input  logic        sel0,
  input  logic        write0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,

  input  logic        sel1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1
);

  // Both ports sample at the falling edge of clk, so that the read data
  // has a whole cycle to the tagger at the far end of the band. The two
  // clock pins lie on opposite macro edges, so each has its own inverter.
  logic clk0_n;
  logic clk1_n;

  sky130_fd_sc_hd__clkinv_2 u_clock_invert0 (
    .A (clk),
    .Y (clk0_n)
  );

  sky130_fd_sc_hd__clkinv_2 u_clock_invert1 (
    .A (clk),
    .Y (clk1_n)
  );

  // Neither port is selected while test_mode is high, so that scan shift
  // and capture leave the contents as they were.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk0_n),
    .csb0   (!sel0 || test_mode),
    .web0   (!write0),
    .wmask0 (4'hF),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (rdata0),
    .clk1   (clk1_n),
    .csb1   (!sel1 || test_mode),
    .addr1  (addr1),
    .dout1  (rdata1)
  );

endmodule

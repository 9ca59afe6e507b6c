// ----------------------------------------------------------------
// spc_reset_sync.sv  Reset synchronizer, both edges on clk
// ----------------------------------------------------------------

module spc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage;

  // Plain flops sample the pin, so assertion is synchronous as well and
  // no register near an SRAM changes between clock edges.
  always_ff @(posedge clk) begin
    stage     <= rst_n_in;
    rst_n_out <= stage;
  end

endmodule

// ----------------------------------------------------------------
// spc_reset_sync.sv  Reset synchronizer, both edges on clk
// ----------------------------------------------------------------

module spc_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage;
  logic synced;

  // Plain flops sample the pin, so assertion is synchronous as well and
  // no register near an SRAM changes between clock edges.
  always_ff @(posedge clk) begin
    stage  <= rst_n_in;
    synced <= stage;
  end

  // In test mode the pin drives the reset directly, so that shifting
  // through these two flops never resets the chains.
  assign rst_n_out = test_mode ? rst_n_in : synced;

endmodule

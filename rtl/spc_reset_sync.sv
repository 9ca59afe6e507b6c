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
  // through these two flops never resets the chains. The mux is a cell,
  // so that synthesis cannot merge it into gates whose pin input the
  // func mode's case analysis would leave timed.
  sky130_fd_sc_hd__mux2_1 u_test_mux (
    .A0 (synced),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule

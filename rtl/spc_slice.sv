// ----------------------------------------------------------------
// spc_slice.sv  Stub-pair correlator slice
// ----------------------------------------------------------------

// The lane count of every slice, one value for the whole design
`ifndef SPC_LANES
`define SPC_LANES 6
`endif

module spc_slice #(
  parameter int LANES = `SPC_LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clu_valid,
  input  logic [143:0] clu_data,
  input  logic [47:0]  left_in,
  output logic [47:0]  left_out,
  input  logic [47:0]  right_in,
  output logic [47:0]  right_out,
  input  logic         bx_first,
  input  logic [8:0]   bx_id,
  output logic [1:0]   stub_valid,
  output logic [45:0]  stub_data,
  input  logic [1:0]   stub_credit,
  input  logic         cfg_wr,
  input  logic         cfg_rd,
  input  logic [4:0]   cfg_addr,
  input  logic [15:0]  cfg_wdata,
  output logic [15:0]  cfg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic [143:0]         beat;
  logic [219:0]         candidate_position;
  logic [19:0]          candidate_valid;
  logic [LANES-1:0]     seed_valid;
  logic [LANES*9-1:0]   seed_position;
  logic [LANES*11-1:0]  bound_low;
  logic [LANES*11-1:0]  bound_high;
  logic [8:0]           stub_crossing;
  logic [3:0]           unpaired_seeds;
  logic [79:0]          windows;
  logic [2:0]           width_cut;
  logic [LANES-1:0]     lane_valid;
  logic [LANES*14-1:0]  lane_stub;
  logic [2:0]           queue_drops;

  // -- Input and crossing alignment ---------------------------------

  spc_slice_input #(
    .LANES (LANES)
  ) u_input (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .clu_valid          (clu_valid),
    .clu_data           (clu_data),
    .bx_first           (bx_first),
    .bx_id              (bx_id),
    .left_in            (left_in),
    .right_in           (right_in),
    .windows            (windows),
    .width_cut          (width_cut),
    .beat               (beat),
    .candidate_position (candidate_position),
    .candidate_valid    (candidate_valid),
    .seed_valid         (seed_valid),
    .seed_position      (seed_position),
    .bound_low          (bound_low),
    .bound_high         (bound_high),
    .stub_crossing      (stub_crossing),
    .unpaired_seeds     (unpaired_seeds)
  );

  // -- Edge exchange ------------------------------------------------

  spc_edge_select u_edge_select (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (bx_first),
    .beat      (beat),
    .left_out  (left_out),
    .right_out (right_out)
  );

  // -- Pair lanes ---------------------------------------------------

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    spc_pair_lane u_lane (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .candidate_position (candidate_position),
      .candidate_valid    (candidate_valid),
      .seed_valid         (seed_valid[j]),
      .seed_position      (seed_position[9*j +: 9]),
      .bound_low          (bound_low[11*j +: 11]),
      .bound_high         (bound_high[11*j +: 11]),
      .stub_valid         (lane_valid[j]),
      .stub               (lane_stub[14*j +: 14])
    );
  end

  // -- Stub queue ---------------------------------------------------

  spc_stub_queue #(
    .LANES (LANES)
  ) u_stub_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid),
    .lane_stub     (lane_stub),
    .lane_crossing (stub_crossing),
    .stub_credit   (stub_credit),
    .stub_valid    (stub_valid),
    .stub_data     (stub_data),
    .drops         (queue_drops)
  );

  // -- Registers ----------------------------------------------------

  spc_window_regs #(
    .LANES (LANES)
  ) u_window_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_wr         (cfg_wr),
    .cfg_rd         (cfg_rd),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .unpaired_seeds (unpaired_seeds),
    .queue_drops    (queue_drops),
    .windows        (windows),
    .width_cut      (width_cut)
  );

  // Chains are stitched in layout.
  assign scan_out = 4'b0000;

endmodule

// ----------------------------------------------------------------
// lane_reset_miter.sv  Slice 1 and merger against a mutated copy
// ----------------------------------------------------------------
// The reset synchroniser is shared. Inputs that the top drives from
// its other units are free but common to both sides, since that logic
// is the same in both and sees only outputs that are compared here.
module lane_reset_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         clu_valid,
  input  logic [143:0] clu_data,
  input  logic [47:0]  left_in,
  input  logic [47:0]  right_in,
  input  logic         bx_first,
  input  logic [8:0]   bx_id,
  input  logic         cfg_wr,
  input  logic         cfg_rd,
  input  logic [4:0]   cfg_addr,
  input  logic [15:0]  cfg_wdata,
  input  logic [3:0]   scan_in,
  input  logic         crossing_valid,
  input  logic [8:0]   crossing_id,
  input  logic         write_cycle,
  input  logic         table_access,
  input  logic         clear_drops,
  input  logic [5:0]   other_valid,
  input  logic [137:0] other_data
);

  // -- Reset synchroniser -------------------------------------------

  logic rst_sync_n;

  spc_reset_sync u_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_sync_n)
  );

  // -- Slice 1 ------------------------------------------------------

  logic [47:0] original_left_out;
  logic [47:0] original_right_out;
  logic [1:0]  original_stub_valid;
  logic [45:0] original_stub_data;
  logic [1:0]  original_credit;
  logic [15:0] original_cfg_rdata;
  logic [3:0]  original_scan_out;

  spc_slice u_original (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .clu_valid  (clu_valid),
    .clu_data   (clu_data),
    .left_in    (left_in),
    .left_out   (original_left_out),
    .right_in   (right_in),
    .right_out  (original_right_out),
    .bx_first   (bx_first),
    .bx_id      (bx_id),
    .stub_valid (original_stub_valid),
    .stub_data  (original_stub_data),
    .stub_credit(original_credit),
    .cfg_wr     (cfg_wr),
    .cfg_rd     (cfg_rd),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (original_cfg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (original_scan_out)
  );

  logic [47:0] mutant_left_out;
  logic [47:0] mutant_right_out;
  logic [1:0]  mutant_stub_valid;
  logic [45:0] mutant_stub_data;
  logic [1:0]  mutant_credit;
  logic [15:0] mutant_cfg_rdata;
  logic [3:0]  mutant_scan_out;

  spc_slice_mutant #(
    .MUTANT_LANE (3)
  ) u_mutant (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .clu_valid  (clu_valid),
    .clu_data   (clu_data),
    .left_in    (left_in),
    .left_out   (mutant_left_out),
    .right_in   (right_in),
    .right_out  (mutant_right_out),
    .bx_first   (bx_first),
    .bx_id      (bx_id),
    .stub_valid (mutant_stub_valid),
    .stub_data  (mutant_stub_data),
    .stub_credit(mutant_credit),
    .cfg_wr     (cfg_wr),
    .cfg_rd     (cfg_rd),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (mutant_cfg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (mutant_scan_out)
  );

  // -- Merger -------------------------------------------------------

  // Slice 1 takes the second place, as in the top
  logic [7:0]  original_credits;
  logic [1:0]  original_lane_valid;
  logic [3:0]  original_lane_slice;
  logic [45:0] original_lane_stub;
  logic [15:0] original_drop_count;

  spc_merge u_original_merge (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .crossing_valid (crossing_valid),
    .crossing_id    (crossing_id),
    .write_cycle  (write_cycle),
    .table_access (table_access),
    .stub_valid   ({other_valid[5:2], original_stub_valid, other_valid[1:0]}),
    .stub_data    ({other_data[137:46], original_stub_data, other_data[45:0]}),
    .stub_credit  (original_credits),
    .lane_valid   (original_lane_valid),
    .lane_slice   (original_lane_slice),
    .lane_stub    (original_lane_stub),
    .clear_drops  (clear_drops),
    .drop_count   (original_drop_count)
  );

  assign original_credit = original_credits[3:2];

  logic [7:0]  mutant_credits;
  logic [1:0]  mutant_lane_valid;
  logic [3:0]  mutant_lane_slice;
  logic [45:0] mutant_lane_stub;
  logic [15:0] mutant_drop_count;

  spc_merge u_mutant_merge (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .crossing_valid (crossing_valid),
    .crossing_id    (crossing_id),
    .write_cycle  (write_cycle),
    .table_access (table_access),
    .stub_valid   ({other_valid[5:2], mutant_stub_valid, other_valid[1:0]}),
    .stub_data    ({other_data[137:46], mutant_stub_data, other_data[45:0]}),
    .stub_credit  (mutant_credits),
    .lane_valid   (mutant_lane_valid),
    .lane_slice   (mutant_lane_slice),
    .lane_stub    (mutant_lane_stub),
    .clear_drops  (clear_drops),
    .drop_count   (mutant_drop_count)
  );

  assign mutant_credit = mutant_credits[3:2];

  // -- Functional mode ----------------------------------------------

  always @* begin
    assume (!scan_en);
    assume (!test_mode);
  end

  // -- Ports compared -----------------------------------------------

  always @* begin
    assert (original_left_out == mutant_left_out);
    assert (original_right_out == mutant_right_out);
    assert (original_stub_valid == mutant_stub_valid);
    assert (original_cfg_rdata == mutant_cfg_rdata);
    assert (original_scan_out == mutant_scan_out);
    assert (original_credits == mutant_credits);
    assert (original_lane_valid == mutant_lane_valid);
    assert (original_lane_slice == mutant_lane_slice);
    assert (original_lane_stub == mutant_lane_stub);
    assert (original_drop_count == mutant_drop_count);
`ifdef IDLE_DATA_COMPARED
    assert (original_stub_data == mutant_stub_data);
`else
    if (original_stub_valid != 2'b00) begin
      assert (original_stub_data == mutant_stub_data);
    end
`endif
  end

endmodule

// ----------------------------------------------------------------
// spc_pair_lane.sv  Pair search lane, three stages
// ----------------------------------------------------------------
module spc_pair_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [219:0]       candidate_position,
  input  logic [19:0]        candidate_valid,
  input  logic               seed_valid,
  input  logic [8:0]         seed_position,
  input  logic signed [10:0] bound_low,
  input  logic signed [10:0] bound_high,
  output logic               stub_valid,
  output logic [13:0]        stub
);

  function automatic logic [5:0] smaller(input logic [5:0] first, input logic [5:0] second);
    return (second < first) ? second : first;
  endfunction

  // -- Stage 1, window test, bend and minimum of each pair ---------

  // A key holds the bend in zigzag order (0, -1, +1, -2, +2, ...), so
  // the plain minimum prefers the negative bend on equal magnitude.
  // Bit 5 is set for a candidate outside the window.
  logic [19:0][5:0] candidate_key;

  for (genvar c = 0; c < 20; c++) begin : g_candidate
    logic signed [10:0] position;
    logic               in_window;
    logic [4:0]         bend;

    assign position = candidate_position[11*c +: 11];
    assign in_window = candidate_valid[c] && position >= bound_low && position <= bound_high;
    assign bend = position[4:0] - seed_position[4:0];
    assign candidate_key[c] = {!in_window, bend[3:0] ^ {4{bend[4]}}, bend[4]};
  end

  // The minimum is taken over the pairs before the stage register, so
  // that the register holds ten keys rather than twenty (power-1).
  logic [9:0][5:0] pair_key;

  always_comb begin
    for (int p = 0; p < 10; p++) begin
      pair_key[p] = smaller(candidate_key[2*p], candidate_key[2*p+1]);
    end
  end

  // Each stage register loads only with a valid seed in its stage
  // (power-1). The valid bits run on the free clock.
  logic       stage1_clk;
  logic       stage2_clk;
  logic       stage3_clk;
  logic       stage1_valid;
  logic       stage2_valid;
  logic       stage3_valid;

  spc_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (seed_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  logic [9:0][5:0] stage1_key;
  logic [8:0]      stage1_position;

  always_ff @(posedge stage1_clk) begin
    stage1_key      <= pair_key;
    stage1_position <= seed_position;
  end

  // -- Stage 2, minimum down to three keys -------------------------

  logic [2:0][5:0] group_key;

  always_comb begin
    group_key[0] = smaller(smaller(stage1_key[0], stage1_key[1]), smaller(stage1_key[2], stage1_key[3]));
    group_key[1] = smaller(smaller(stage1_key[4], stage1_key[5]), smaller(stage1_key[6], stage1_key[7]));
    group_key[2] = smaller(stage1_key[8], stage1_key[9]);
  end

  spc_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  logic [2:0][5:0] stage2_key;
  logic [8:0]      stage2_position;

  always_ff @(posedge stage2_clk) begin
    stage2_key      <= group_key;
    stage2_position <= stage1_position;
  end

  // -- Stage 3, final minimum --------------------------------------

  logic [5:0] best_key;
  logic [4:0] best_bend;

  assign best_key = smaller(smaller(stage2_key[0], stage2_key[1]), stage2_key[2]);
  assign best_bend = {best_key[0], best_key[4:1] ^ {4{best_key[0]}}};

  spc_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  logic [4:0] stage3_bend;
  logic [8:0] stage3_position;

  always_ff @(posedge stage3_clk) begin
    stage3_bend     <= best_bend;
    stage3_position <= stage2_position;
  end

  // -- Valid bits ---------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= seed_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid && !best_key[5];
    end
  end

  assign stub_valid = stage3_valid;
  assign stub = {stage3_position, stage3_bend};

endmodule

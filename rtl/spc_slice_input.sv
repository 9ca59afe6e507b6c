// ----------------------------------------------------------------
// spc_slice_input.sv  Slice input registers and crossing alignment
// ----------------------------------------------------------------
module spc_slice_input #(
  parameter int LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 clu_valid,
  input  logic [143:0]         clu_data,
  input  logic                 bx_first,
  input  logic [8:0]           bx_id,
  input  logic [47:0]          left_in,
  input  logic [47:0]          right_in,
  input  logic [79:0]          windows,
  input  logic [2:0]           width_cut,
  output logic [143:0]         beat,
  output logic [219:0]         candidate_position,
  output logic [19:0]          candidate_valid,
  output logic [LANES-1:0]     seed_valid,
  output logic [LANES*9-1:0]   seed_position,
  output logic [LANES*11-1:0]  bound_low,
  output logic [LANES*11-1:0]  bound_high,
  output logic [8:0]           stub_crossing,
  output logic [3:0]           unpaired_seeds
);

  localparam int SEEDS = 2 * LANES;

  // -- Cluster beat -------------------------------------------------

  logic [11:0][11:0] beat_word;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 12; i++) begin
      beat_word[i] <= {clu_data[12*i+9 +: 3] & {3{clu_valid}}, clu_data[12*i +: 9]};
    end
  end

  assign beat = beat_word;

  // -- Crossing control ---------------------------------------------

  // bx_first is high with the seed beat, so the beat register holds
  // the correlation beat while it is high at the pin.
  logic crossing_start;
  logic group_b;
  logic search_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_start <= 1'b0;
      group_b        <= 1'b0;
      search_active  <= 1'b0;
    end else begin
      crossing_start <= bx_first;
      group_b        <= crossing_start;
      search_active  <= crossing_start || group_b;
    end
  end

  // Crossing markers at least two cycles apart
  bx_first_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(bx_first && $past(bx_first)));

  // -- Correlation hold ---------------------------------------------

  logic             correlation_clk;
  logic [11:0][8:0] correlation_position;
  logic [11:0]      correlation_valid;
  logic [8:0]       crossing_number;

  spc_clock_gate u_gate_correlation (
    .clk         (clk),
    .enable      (bx_first),
    .test_enable (scan_en),
    .gated_clk   (correlation_clk)
  );

  always_ff @(posedge correlation_clk) begin
    for (int i = 0; i < 12; i++) begin
      correlation_position[i] <= beat_word[i][8:0];
      correlation_valid[i]    <= beat_word[i][11:9] != 3'd0;
    end
    crossing_number <= bx_id;
  end

  // -- Seed windows -------------------------------------------------

  // The window of every seed is taken at the edge that loads the
  // candidates, so both groups of a crossing see one window set.
  logic [7:0][9:0]        window_set;
  logic [SEEDS-1:0]       next_ok;
  logic [SEEDS-1:0][8:0]  next_position;
  logic [SEEDS-1:0][9:0]  next_window;

  assign window_set = windows;

  for (genvar s = 0; s < SEEDS; s++) begin : g_seed
    logic [11:0] word;

    if (s < 12) begin : g_word
      assign word = beat_word[s];
    end else begin : g_empty
      assign word = 12'd0;
    end

    assign next_ok[s]       = word[11:9] != 3'd0 && word[11:9] <= width_cut;
    assign next_position[s] = word[8:0];
    assign next_window[s]   = window_set[word[8:6]];
  end

  // -- Candidates and group B hold ----------------------------------

  logic             candidate_clk;
  logic [19:0][8:0] candidate_word;
  logic [19:0]      candidate_present;
  logic [8:0]       candidate_crossing;

  logic [LANES-1:0]       hold_ok;
  logic [LANES-1:0][8:0]  hold_position;
  logic [LANES-1:0][9:0]  hold_window;

  spc_clock_gate u_gate_candidate (
    .clk         (clk),
    .enable      (crossing_start),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  // Presence bits take a reset, so no candidate reads as unknown
  // before the first crossing after reset.
  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_present <= '0;
    end else begin
      for (int i = 0; i < 12; i++) begin
        candidate_present[i] <= correlation_valid[i];
      end
      for (int k = 0; k < 4; k++) begin
        candidate_present[12+k] <= left_in[12*k+9 +: 3] != 3'd0;
        candidate_present[16+k] <= right_in[12*k+9 +: 3] != 3'd0;
      end
    end
  end

  always_ff @(posedge candidate_clk) begin
    for (int i = 0; i < 12; i++) begin
      candidate_word[i] <= correlation_position[i];
    end
    for (int k = 0; k < 4; k++) begin
      candidate_word[12+k] <= left_in[12*k +: 9];
      candidate_word[16+k] <= right_in[12*k +: 9];
    end
    candidate_crossing <= crossing_number;
    for (int j = 0; j < LANES; j++) begin
      hold_ok[j]       <= next_ok[LANES+j];
      hold_position[j] <= next_position[LANES+j];
      hold_window[j]   <= next_window[LANES+j];
    end
  end

  // Neighbour words move into the own frame by -512 (left) and +512
  // (right), which only sets the two upper bits.
  for (genvar c = 0; c < 20; c++) begin : g_candidate
    if (c < 12) begin : g_own
      assign candidate_position[11*c +: 11] = {2'b00, candidate_word[c]};
    end else if (c < 16) begin : g_left
      assign candidate_position[11*c +: 11] = {2'b11, candidate_word[c]};
    end else begin : g_right
      assign candidate_position[11*c +: 11] = {2'b01, candidate_word[c]};
    end
  end

  assign candidate_valid = candidate_present;

  // -- Lane seeds and bounds ----------------------------------------

  logic                    seed_clk;
  logic [LANES-1:0]        lane_ok;
  logic [LANES-1:0][8:0]   lane_position;
  logic [LANES-1:0][10:0]  lane_low;
  logic [LANES-1:0][10:0]  lane_high;

  spc_clock_gate u_gate_seed (
    .clk         (clk),
    .enable      (crossing_start || group_b),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  logic [LANES-1:0]        source_ok;
  logic [LANES-1:0][8:0]   source_position;
  logic [LANES-1:0][9:0]   source_window;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      source_ok[j]       = crossing_start ? next_ok[j] : hold_ok[j];
      source_position[j] = crossing_start ? next_position[j] : hold_position[j];
      source_window[j]   = crossing_start ? next_window[j] : hold_window[j];
    end
  end

  always_ff @(posedge seed_clk) begin
    for (int j = 0; j < LANES; j++) begin
      lane_ok[j] <= source_ok[j];
    end
  end

  // A lane's seed and bounds load only with a seed for it, since an idle
  // lane's stage 1 does not load (power-1).
  for (genvar j = 0; j < LANES; j++) begin : g_lane_seed
    logic lane_clk;

    spc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((crossing_start || group_b) && source_ok[j]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_position[j] <= source_position[j];
      lane_low[j]      <= {2'b00, source_position[j]} + {{6{source_window[j][4]}}, source_window[j][4:0]};
      lane_high[j]     <= {2'b00, source_position[j]} + {{6{source_window[j][9]}}, source_window[j][9:5]};
    end
  end

  assign seed_valid    = lane_ok & {LANES{search_active}};
  assign seed_position = lane_position;
  assign bound_low     = lane_low;
  assign bound_high    = lane_high;

  // -- Crossing number beside the lane stages -----------------------

  logic [8:0] stage1_crossing;
  logic [8:0] stage2_crossing;

  always_ff @(posedge clk) begin
    stage1_crossing <= candidate_crossing;
    stage2_crossing <= stage1_crossing;
    stub_crossing   <= stage2_crossing;
  end

  // -- Unpaired seeds -----------------------------------------------

  always_comb begin
    unpaired_seeds = 4'd0;
    for (int i = SEEDS; i < 12; i++) begin
      unpaired_seeds = unpaired_seeds + {3'd0, crossing_start && beat_word[i][11:9] != 3'd0};
    end
  end

endmodule

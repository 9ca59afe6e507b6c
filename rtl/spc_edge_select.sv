// ----------------------------------------------------------------
// spc_edge_select.sv  Four lowest and highest correlation clusters
// ----------------------------------------------------------------
module spc_edge_select (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic [143:0] beat,
  output logic [47:0]  left_out,
  output logic [47:0]  right_out
);

  logic [11:0][11:0] word;
  logic [11:0]       valid;

  assign word = beat;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      valid[i] = word[i][11:9] != 3'd0;
    end
  end

  // -- Pairwise order ----------------------------------------------

  // ahead_low[i][j] is set when word j comes before word i in
  // ascending order, ahead_high[i][j] in descending order. Equal
  // positions go to the lower index in both. Each pair is compared
  // once and the mirrored entry is its complement.
  logic [11:0][11:0] ahead_low;
  logic [11:0][11:0] ahead_high;

  always_comb begin
    ahead_low  = '0;
    ahead_high = '0;
    for (int i = 1; i < 12; i++) begin
      for (int j = 0; j < i; j++) begin
        ahead_low[i][j]  = word[j][8:0] <= word[i][8:0];
        ahead_high[i][j] = word[j][8:0] >= word[i][8:0];
        ahead_low[j][i]  = !ahead_low[i][j];
        ahead_high[j][i] = !ahead_high[i][j];
      end
    end
  end

  // -- Ranks --------------------------------------------------------

  logic [11:0][3:0] rank_low;
  logic [11:0][3:0] rank_high;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      rank_low[i]  = 4'd0;
      rank_high[i] = 4'd0;
      for (int j = 0; j < 12; j++) begin
        rank_low[i]  = rank_low[i] + {3'd0, valid[j] && ahead_low[i][j]};
        rank_high[i] = rank_high[i] + {3'd0, valid[j] && ahead_high[i][j]};
      end
    end
  end

  // -- Word selection -----------------------------------------------

  logic [3:0][11:0] left_next;
  logic [3:0][11:0] right_next;

  always_comb begin
    left_next  = '0;
    right_next = '0;
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 12; i++) begin
        left_next[r]  = left_next[r] | ({12{valid[i] && rank_low[i] == 4'(r)}} & word[i]);
        right_next[r] = right_next[r] | ({12{valid[i] && rank_high[i] == 4'(r)}} & word[i]);
      end
    end
  end

  // -- Output registers ---------------------------------------------

  logic edge_clk;

  spc_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    left_out  <= left_next;
    right_out <= right_next;
  end

endmodule

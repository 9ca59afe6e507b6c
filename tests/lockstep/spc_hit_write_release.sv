// ----------------------------------------------------------------
// spc_hit_write_release.sv  Release 1.4 hit writer, kept as the lockstep reference
// ----------------------------------------------------------------

module spc_hit_write_release (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         thit_valid,
  input  logic [127:0] thit_data,

  output logic         write_en,
  output logic [8:0]   write_addr,
  output logic [127:0] write_data,

  output logic         written,
  output logic         started,
  output logic         covered,
  output logic [8:0]   first,
  output logic [8:0]   last,
  output logic [8:0]   span,

  input  logic         clear_missing,
  input  logic         clear_repeat,
  output logic [15:0]  missing_count,
  output logic [15:0]  repeat_count
);

  // ----------------------------------------------------------------
  // Beat capture
  // ----------------------------------------------------------------

  logic        beat0_in;
  logic        beat1_in;
  logic [63:0] beat_words;

  assign beat0_in = thit_valid && !thit_data[21];
  assign beat1_in = thit_valid && thit_data[21];

  // Two slots of 32 bits into one 16-bit half each
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      beat_words[16*slot +: 16] = {thit_data[32*slot+31],
                                   thit_data[32*slot+14 +: 6],
                                   thit_data[32*slot +: 9]};
    end
  end

  logic beat0_seen;
  logic accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat0_seen <= 1'b0;
    end else begin
      beat0_seen <= beat0_in;
    end
  end

  assign accept = beat0_seen && beat1_in;

  logic clk_beat0;
  logic clk_transfer;

  spc_clock_gate u_gate_beat0 (
    .clk         (clk),
    .enable      (beat0_in),
    .test_enable (scan_en),
    .gated_clk   (clk_beat0)
  );

  spc_clock_gate u_gate_transfer (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (clk_transfer)
  );

  logic [8:0]  crossing;
  logic [63:0] zones_low;

  always_ff @(posedge clk_beat0) begin
    crossing  <= thit_data[30:22];
    zones_low <= beat_words;
  end

  // The buffers take the words two edges after beat 1, when the next beat
  // 0 may already have replaced zones_low, so an accepted transfer is
  // copied whole.
  always_ff @(posedge clk_transfer) begin
    write_data <= {beat_words, zones_low};
  end

  // ----------------------------------------------------------------
  // Transfer class
  // ----------------------------------------------------------------

  logic [8:0] distance;
  logic       ahead;
  logic       same;

  assign distance = crossing - last;
  assign ahead    = !distance[8];
  assign same     = distance == 9'd0;

  // The write request is registered two edges before the buffers sample
  // it, so the merger knows from a register which selections meet a write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= accept && (!started || ahead);
    end
  end

  logic transfer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer <= 1'b0;
      written  <= 1'b0;
    end else begin
      transfer <= accept;
      written  <= write_en;
    end
  end

  assign write_addr = crossing;

  // ----------------------------------------------------------------
  // Crossing state, updated one edge before the write
  // ----------------------------------------------------------------

  logic       advance;
  logic [9:0] span_sum;

  assign advance  = transfer && started && ahead && !same;
  assign span_sum = {1'b0, span} + {1'b0, distance};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      covered <= 1'b0;
    end else begin
      if (transfer) begin
        started <= 1'b1;
      end
      if (advance && span_sum[9]) begin
        covered <= 1'b1;
      end
    end
  end

  logic clk_first;
  logic clk_last;

  spc_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (transfer && !started),
    .test_enable (scan_en),
    .gated_clk   (clk_first)
  );

  spc_clock_gate u_gate_last (
    .clk         (clk),
    .enable      (transfer && (!started || (ahead && !same))),
    .test_enable (scan_en),
    .gated_clk   (clk_last)
  );

  always_ff @(posedge clk_first) begin
    first <= crossing;
  end

  always_ff @(posedge clk_last) begin
    last <= crossing;
    span <= started ? span_sum[8:0] : 9'd0;
  end

  // ----------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------

  logic [16:0] missing_sum;

  assign missing_sum = {1'b0, missing_count} + {8'd0, distance} - 17'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missing_count <= 16'd0;
    end else if (clear_missing) begin
      missing_count <= 16'd0;
    end else if (advance) begin
      missing_count <= missing_sum[16] ? 16'hFFFF : missing_sum[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_count <= 16'd0;
    end else if (clear_repeat) begin
      repeat_count <= 16'd0;
    end else if (transfer && started && (same || !ahead) && repeat_count != 16'hFFFF) begin
      repeat_count <= repeat_count + 16'd1;
    end
  end

endmodule

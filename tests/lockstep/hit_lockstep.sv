// ----------------------------------------------------------------
// hit_lockstep.sv  Hit writer and freshness against release 1.4
// ----------------------------------------------------------------
`timescale 1ns / 1ps

module hit_lockstep;

  localparam real CLK_PERIOD   = 12.475;
  localparam int  CROSSINGS    = 512;
  localparam int  FRESH_LIMIT  = 411;
  localparam int  BLOCKS       = 300;
  localparam int  BLOCK_CYCLES = 200;
  localparam int  RESET_BLOCKS = 7;
  localparam int  SHOWN        = 10;

  logic clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // ----------------------------------------------------------------
  // Units
  // ----------------------------------------------------------------

  logic         rst_n         = 1'b0;
  logic         thit_valid    = 1'b0;
  logic [127:0] thit_data     = '0;
  logic         clear_missing = 1'b0;
  logic         clear_repeat  = 1'b0;

  logic         expected_write_en;
  logic [8:0]   expected_write_addr;
  logic [127:0] expected_write_data;
  logic         expected_written;
  logic         expected_started;
  logic         expected_covered;
  logic [8:0]   expected_first;
  logic [8:0]   expected_last;
  logic [8:0]   expected_span;
  logic [15:0]  expected_missing;
  logic [15:0]  expected_repeat;

  logic         actual_write_en;
  logic [8:0]   actual_write_addr;
  logic [127:0] actual_write_data;
  logic         actual_written;
  logic         actual_started;
  logic         actual_covered;
  logic [8:0]   actual_first;
  logic [8:0]   actual_last;
  logic [8:0]   actual_oldest;
  logic         actual_oldest_wrap;
  logic         actual_first_wrap;
  logic [15:0]  actual_missing;
  logic [15:0]  actual_repeat;

  spc_hit_write_release u_release (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .thit_valid    (thit_valid),
    .thit_data     (thit_data),
    .write_en      (expected_write_en),
    .write_addr    (expected_write_addr),
    .write_data    (expected_write_data),
    .written       (expected_written),
    .started       (expected_started),
    .covered       (expected_covered),
    .first         (expected_first),
    .last          (expected_last),
    .span          (expected_span),
    .clear_missing (clear_missing),
    .clear_repeat  (clear_repeat),
    .missing_count (expected_missing),
    .repeat_count  (expected_repeat)
  );

  spc_hit_write u_hit_write (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .thit_valid    (thit_valid),
    .thit_data     (thit_data),
    .write_en      (actual_write_en),
    .write_addr    (actual_write_addr),
    .write_data    (actual_write_data),
    .written       (actual_written),
    .started       (actual_started),
    .covered       (actual_covered),
    .first         (actual_first),
    .last          (actual_last),
    .oldest        (actual_oldest),
    .oldest_wrap   (actual_oldest_wrap),
    .first_wrap    (actual_first_wrap),
    .clear_missing (clear_missing),
    .clear_repeat  (clear_repeat),
    .missing_count (actual_missing),
    .repeat_count  (actual_repeat)
  );

  // ----------------------------------------------------------------
  // Freshness, as each tagger forms it
  // ----------------------------------------------------------------

  function automatic logic expected_fresh(input logic [8:0] crossing);
    logic [8:0] behind;
    logic [8:0] since;
    behind = expected_last - crossing;
    since  = crossing - expected_first;
    return expected_started && behind <= 9'(FRESH_LIMIT) && (expected_covered || since <= expected_span);
  endfunction

  function automatic logic at_least(input logic [8:0] left, input logic [8:0] right);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 9; i++) begin
      result = (left[i] && !right[i]) || (left[i] == right[i] && result);
    end
    return result;
  endfunction

  function automatic logic actual_fresh(input logic [8:0] crossing);
    logic after_oldest;
    logic after_first;
    logic before_last;
    logic recent;
    logic written_since;
    after_oldest  = at_least(crossing, actual_oldest);
    after_first   = at_least(crossing, actual_first);
    before_last   = at_least(actual_last, crossing);
    recent        = actual_oldest_wrap ? after_oldest || before_last : after_oldest && before_last;
    written_since = actual_first_wrap ? after_first || before_last : after_first && before_last;
    return actual_started && recent && (actual_covered || written_since);
  endfunction

  // ----------------------------------------------------------------
  // Comparison and coverage
  // ----------------------------------------------------------------

  int cycles           = 0;
  int mismatches       = 0;
  int fresh_mismatches = 0;
  int fresh_crossings  = 0;
  int stale_crossings  = 0;
  int covered_cycles   = 0;
  int transfers        = 0;
  int back_to_back     = 0;
  int same_crossing    = 0;
  int next_crossing    = 0;
  int short_skip       = 0;
  int half_turn        = 0;
  int behind_last      = 0;
  int long_jump        = 0;
  int first_wraps      = 0;
  int oldest_wraps     = 0;
  int resets           = 0;

  logic [1:0] transfer_history = '0;

  // Addresses and data count only where they are used
  function automatic logic differs();
    if ({expected_write_en, expected_written, expected_started, expected_covered, expected_missing, expected_repeat} !==
        {actual_write_en, actual_written, actual_started, actual_covered, actual_missing, actual_repeat}) begin
      return 1'b1;
    end
    if (expected_write_en && expected_write_addr !== actual_write_addr) begin
      return 1'b1;
    end
    if (expected_written && expected_write_data !== actual_write_data) begin
      return 1'b1;
    end
    return expected_started && {expected_first, expected_last} !== {actual_first, actual_last};
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      cycles++;

      if (differs()) begin
        mismatches++;
        if (mismatches <= SHOWN) begin
          $display("MISMATCH %0t write %b/%b written %b/%b started %b/%b covered %b/%b missing %0d/%0d repeat %0d/%0d",
                   $time, expected_write_en, actual_write_en, expected_written, actual_written,
                   expected_started, actual_started, expected_covered, actual_covered,
                   expected_missing, actual_missing, expected_repeat, actual_repeat);
        end
      end

      // Every crossing, every cycle
      for (int crossing = 0; crossing < CROSSINGS; crossing++) begin
        logic expected;
        logic actual;
        expected = expected_fresh(9'(crossing));
        actual   = actual_fresh(9'(crossing));
        fresh_crossings += expected === 1'b1;
        stale_crossings += expected === 1'b0;
        if (expected !== actual) begin
          fresh_mismatches++;
          if (fresh_mismatches <= SHOWN) begin
            $display("FRESH MISMATCH %0t crossing %0d expected %b actual %b first %0d last %0d span %0d",
                     $time, crossing, expected, actual, expected_first, expected_last, expected_span);
          end
        end
      end

      // Transfer classes by distance from the last crossing
      if (u_release.transfer) begin
        transfers++;
        back_to_back += transfer_history[1];
        if (u_release.started) begin
          case (u_release.distance) inside
            9'd0:            same_crossing++;
            9'd1:            next_crossing++;
            [9'd2:9'd6]:     short_skip++;
            [9'd255:9'd257]: half_turn++;
            [9'd509:9'd511]: behind_last++;
            default:         long_jump++;
          endcase
        end
      end
      transfer_history = {transfer_history[0], u_release.transfer};

      covered_cycles += expected_covered;
      first_wraps    += expected_started && expected_first > expected_last;
      oldest_wraps   += expected_started && expected_last < 9'(FRESH_LIMIT);
    end
  end

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------

  // Beat 1 carries flag bit 21, both carry the crossing in bits 30:22
  task automatic beat(input logic second, input logic [8:0] crossing);
    @(negedge clk);
    thit_valid = 1'b1;
    for (int word = 0; word < 4; word++) begin
      thit_data[32*word +: 32] = $urandom;
    end
    thit_data[21]    = second;
    thit_data[30:22] = crossing;
  endtask

  task automatic pause();
    @(negedge clk);
    thit_valid = 1'b0;
  endtask

  // Distance of the next transfer: mostly the next crossing, with skips,
  // repeats, steps back, half turns around the buffer and jumps
  function automatic logic [8:0] following(input logic [8:0] crossing);
    int choice;
    choice = $urandom % 32;
    if (choice < 18) return crossing + 9'd1;
    if (choice < 22) return crossing + 9'(2 + $urandom % 5);
    if (choice < 24) return crossing;
    if (choice < 26) return crossing - 9'(1 + $urandom % 3);
    if (choice < 28) return crossing + 9'(255 + $urandom % 3);
    if (choice < 30) return 9'($urandom);
    return crossing + 9'd1;
  endfunction

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  int         seed;
  logic [8:0] crossing;
  string      missing;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    repeat (3) @(negedge clk);
    rst_n    = 1'b1;
    crossing = $urandom;

    for (int block = 0; block < BLOCKS; block++) begin
      bit back_to_back_block;
      bit no_gaps;
      int style;
      style              = $urandom % 4;
      back_to_back_block = style == 0;
      no_gaps            = style == 1;

      repeat (BLOCK_CYCLES) begin
        int gap;
        crossing = following(crossing);

        // Repeated beat 0, and beat 1 one cycle late
        beat(1'b0, crossing);
        if ($urandom % 10 == 0) begin
          beat(1'b0, crossing);
        end
        if ($urandom % 20 == 0) begin
          pause();
        end
        beat(1'b1, crossing);

        if (back_to_back_block) begin
          crossing = crossing + 9'd1;
          beat(1'b0, crossing);
          beat(1'b1, crossing);
        end

        gap = no_gaps ? 0 : $urandom % 3;
        repeat (gap) begin
          pause();
        end
        clear_missing = $urandom % 100 == 0;
        clear_repeat  = $urandom % 100 == 0;
      end

      // Reset in mid-stream
      if (block % RESET_BLOCKS == RESET_BLOCKS - 1) begin
        pause();
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        resets++;
      end
    end

    // Verdict
    missing = "";
    if (covered_cycles == 0)  missing = {missing, " covered"};
    if (fresh_crossings == 0) missing = {missing, " fresh"};
    if (stale_crossings == 0) missing = {missing, " stale"};
    if (back_to_back == 0)    missing = {missing, " back_to_back"};
    if (same_crossing == 0)   missing = {missing, " distance0"};
    if (next_crossing == 0)   missing = {missing, " distance1"};
    if (short_skip == 0)      missing = {missing, " distance2_6"};
    if (half_turn == 0)       missing = {missing, " distance255_257"};
    if (behind_last == 0)     missing = {missing, " behind"};
    if (long_jump == 0)       missing = {missing, " jump"};
    if (first_wraps == 0)     missing = {missing, " first_wraps"};
    if (oldest_wraps == 0)    missing = {missing, " oldest_wraps"};
    if (resets == 0)          missing = {missing, " resets"};

    $display("Coverage transfers %0d back_to_back %0d distance0 %0d distance1 %0d distance2_6 %0d distance255_257 %0d",
             transfers, back_to_back, same_crossing, next_crossing, short_skip, half_turn);
    $display("Coverage behind %0d jump %0d covered %0d first_wraps %0d oldest_wraps %0d fresh %0d stale %0d resets %0d",
             behind_last, long_jump, covered_cycles, first_wraps, oldest_wraps, fresh_crossings, stale_crossings, resets);
    if (mismatches == 0 && fresh_mismatches == 0 && missing == "") begin
      $display("PASS hit lockstep: %0d cycles, 0 mismatches, 0 freshness mismatches", cycles);
    end else begin
      $display("FAIL hit lockstep: %0d cycles, %0d mismatches, %0d freshness mismatches%s%s", cycles, mismatches,
               fresh_mismatches, missing == "" ? "" : ", never seen:", missing);
      $fatal(1, "hit lockstep failed");
    end
    $finish;
  end

endmodule

// ----------------------------------------------------------------
// merge_lockstep.sv  Merger in lockstep with its reference model
// ----------------------------------------------------------------
`timescale 1ns / 1ps

module merge_lockstep;

  localparam real CLK_PERIOD   = 12.475;
  localparam int  SLICES       = 4;
  localparam int  DEPTH        = 8;
  localparam int  CREDITS      = 8;
  localparam int  NEAR_LAG     = 6;
  localparam int  SHORT_LAG    = 14;
  localparam int  LONG_LAG     = 30;
  localparam int  BLOCKS       = 400;
  localparam int  BLOCK_CYCLES = 500;
  localparam int  RESET_BLOCKS = 10;
  localparam int  FILL_BLOCKS  = 80;
  localparam int  SHOWN        = 10;

  logic clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // ----------------------------------------------------------------
  // Units
  // ----------------------------------------------------------------

  logic                    rst_n        = 1'b0;
  logic                    bx_valid     = 1'b0;
  logic [8:0]              bx_id        = '0;
  logic [8:0]              bx_number;
  logic                    write_cycle  = 1'b0;
  logic                    table_access = 1'b0;
  logic                    clear_drops  = 1'b0;
  logic [SLICES-1:0][1:0]  stub_valid   = '0;
  logic [SLICES-1:0][45:0] stub_data    = '0;

  logic [SLICES-1:0][1:0]  expected_credit;
  logic [1:0]              expected_valid;
  logic [1:0][1:0]         expected_slice;
  logic [1:0][22:0]        expected_stub;
  logic [15:0]             expected_drops;

  logic [SLICES-1:0][1:0]  actual_credit;
  logic [1:0]              actual_valid;
  logic [1:0][1:0]         actual_slice;
  logic [1:0][22:0]        actual_stub;
  logic [15:0]             actual_drops;

  // Crossing counter of the top, the reference's crossing_now
  always_ff @(posedge clk) begin
    if (bx_valid) begin
      bx_number <= bx_id;
    end
  end

  spc_merge_reference u_reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .crossing_now   (bx_number),
    .crossing_valid (bx_valid),
    .crossing_id    (bx_id),
    .write_cycle    (write_cycle),
    .table_access   (table_access),
    .stub_valid     (stub_valid),
    .stub_data      (stub_data),
    .stub_credit    (expected_credit),
    .lane_valid     (expected_valid),
    .lane_slice     (expected_slice),
    .lane_stub      (expected_stub),
    .clear_drops    (clear_drops),
    .drop_count     (expected_drops)
  );

  spc_merge u_merge (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .crossing_valid (bx_valid),
    .crossing_id    (bx_id),
    .write_cycle    (write_cycle),
    .table_access   (table_access),
    .stub_valid     (stub_valid),
    .stub_data      (stub_data),
    .stub_credit    (actual_credit),
    .lane_valid     (actual_valid),
    .lane_slice     (actual_slice),
    .lane_stub      (actual_stub),
    .clear_drops    (clear_drops),
    .drop_count     (actual_drops)
  );

  // ----------------------------------------------------------------
  // Comparison and coverage
  // ----------------------------------------------------------------

  int cycles     = 0;
  int mismatches = 0;
  int age10      = 0;
  int age11      = 0;
  int full       = 0;
  int doubles    = 0;
  int wraps      = 0;
  int drops      = 0;
  int expired    = 0;
  int pair_runs  = 0;
  int issued_run = 0;
  int saturated  = 0;
  int resets     = 0;

  // Credits are compared as counts, one digit per slice, because the
  // lanes that carry them are free.
  function automatic logic [15:0] credit_counts(input logic [SLICES-1:0][1:0] credit);
    for (int slice = 0; slice < SLICES; slice++) begin
      credit_counts[4*slice+:4] = 4'(credit[slice][0]) + 4'(credit[slice][1]);
    end
  endfunction

  // Lane stubs count only where the lane is valid
  function automatic logic differs();
    if ({credit_counts(expected_credit), expected_valid, expected_slice, expected_drops} !==
        {credit_counts(actual_credit), actual_valid, actual_slice, actual_drops}) begin
      return 1'b1;
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (expected_valid[lane] && expected_stub[lane] !== actual_stub[lane]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      cycles++;

      if (differs()) begin
        mismatches++;
        if (mismatches <= SHOWN) begin
          $display("MISMATCH %0t credit %h/%h valid %b/%b slice %h/%h stub %h/%h drops %0d/%0d", $time,
                   credit_counts(expected_credit), credit_counts(actual_credit), expected_valid, actual_valid,
                   expected_slice, actual_slice, expected_stub, actual_stub, expected_drops, actual_drops);
        end
      end

      // Head age against the reference's crossing
      for (int slice = 0; slice < SLICES; slice++) begin
        if (u_reference.count[slice] != 4'd0) begin
          logic [8:0] age;
          age = bx_number - u_reference.entry[slice][0][22:14];
          age10 += age == 9'd10;
          age11 += age == 9'd11;
        end
        full       += u_reference.count[slice] == 4'(DEPTH);
        doubles    += 2'(expected_credit[slice][0]) + 2'(expected_credit[slice][1]) == 2'd2;
        drops      += u_reference.dropped[slice];
        expired    += u_reference.expired[slice];
        pair_runs  += u_reference.run_length[slice] == 4'd2;
        issued_run += u_reference.run_issued[slice] != 4'd0;
      end

      saturated += expected_drops == 16'hFFFF;
      wraps     += bx_valid && bx_number == 9'd511 && bx_id == 9'd0;
    end
  end

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------

  // NORMAL steps the crossing by one every second cycle, as the top does
  typedef enum int {RANDOM, EVERY_CYCLE, RARE, NORMAL} marker_t;

  marker_t    marker;
  logic       phase;
  logic       table_busy;
  logic       clears;
  int         credits        [SLICES];
  logic [8:0] slice_crossing [SLICES];
  int         max_lag        [SLICES];
  int         step_odds      [SLICES];
  logic       heavy          [SLICES];

  // Marker and crossing number
  task automatic drive_crossing();
    phase = !phase;
    case (marker)
      EVERY_CYCLE: bx_valid = 1'b1;
      RARE:        bx_valid = $urandom % 8 == 0;
      NORMAL:      bx_valid = phase;
      default:     bx_valid = $urandom % 2;
    endcase

    if (marker == NORMAL) begin
      bx_id = bx_number + 9'd1;
    end else begin
      case ($urandom % 16)
        0:       bx_id = $urandom;
        1, 2:    bx_id = bx_number;
        default: bx_id = bx_number + 9'd1;
      endcase
    end

    // Start just below the wrap
    if ($isunknown(bx_number)) begin
      bx_id = 9'd505;
    end
  endtask

  // Each slice and block draws its own lag bound, crossing step and load.
  // A rare step keeps one crossing in a FIFO for long runs.
  task automatic draw_slices();
    for (int slice = 0; slice < SLICES; slice++) begin
      case ($urandom % 3)
        0:       max_lag[slice] = NEAR_LAG;
        1:       max_lag[slice] = SHORT_LAG;
        default: max_lag[slice] = LONG_LAG;
      endcase
      case ($urandom % 3)
        0:       step_odds[slice] = 2;
        1:       step_odds[slice] = 4;
        default: step_odds[slice] = 32;
      endcase
      heavy[slice] = $urandom % 2;
    end
  endtask

  // A slice sends its crossings in order, up to its lag bound behind the
  // marker, and never more stubs than it holds credits for.
  task automatic drive_stubs();
    for (int slice = 0; slice < SLICES; slice++) begin
      int         count;
      logic [8:0] first;
      logic [8:0] second;

      credits[slice] += expected_credit[slice][0] + expected_credit[slice][1];
      if (heavy[slice] && $urandom % 8 != 0) begin
        count = 2;
      end else begin
        count = $urandom % 3;
        if ($urandom % 3 == 0) begin
          count = 0;
        end
      end
      if (count > credits[slice]) begin
        count = credits[slice];
      end
      if ($isunknown(bx_number)) begin
        count = 0;
      end

      if (!$isunknown(bx_number)) begin
        logic [8:0] lag;
        lag = bx_number - slice_crossing[slice];
        if (lag > 9'(max_lag[slice])) begin
          slice_crossing[slice] = bx_number - 9'($urandom % (max_lag[slice] + 1));
        end else if ($urandom % step_odds[slice] == 0 && lag != 9'd0) begin
          slice_crossing[slice] = slice_crossing[slice] + 9'd1;
        end
      end

      // The second stub may open the next crossing
      first  = slice_crossing[slice];
      second = first;
      if (count == 2 && bx_number - first > 9'd1 && $urandom % 4 == 0) begin
        second                = first + 9'd1;
        slice_crossing[slice] = second;
      end

      stub_valid[slice] = count == 2 ? 2'b11 : count == 1 ? 2'b01 : 2'b00;
      stub_data[slice]  = {second, 14'($urandom), first, 14'($urandom)};
      credits[slice]   -= count;
    end
  endtask

  task automatic drive();
    drive_crossing();
    write_cycle  = $urandom % 2;
    table_access = table_busy ? $urandom % 4 != 0 : $urandom % 16 == 0;
    clear_drops  = clears && $urandom % 200 == 0;
    drive_stubs();
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  int    seed;
  string missing;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    phase = 1'b0;
    foreach (credits[slice]) begin
      credits[slice]        = CREDITS;
      slice_crossing[slice] = 9'd500;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // The last blocks run without clears or resets until the drop counter
    // saturates, and clear it in the final block.
    for (int block = 0; block < BLOCKS; block++) begin
      logic filling;
      filling    = block >= BLOCKS - FILL_BLOCKS;
      marker     = filling ? EVERY_CYCLE : marker_t'($urandom % 4);
      table_busy = $urandom % 4 == 0;
      clears     = !filling || block == BLOCKS - 1;
      draw_slices();
      repeat (BLOCK_CYCLES) begin
        @(negedge clk);
        drive();
      end

      // Reset in mid-stream, with stubs in the first cycle after it
      if (block % RESET_BLOCKS == RESET_BLOCKS - 1 && !filling) begin
        @(negedge clk);
        rst_n      = 1'b0;
        stub_valid = '0;
        repeat (2) @(negedge clk);
        foreach (credits[slice]) begin
          credits[slice] = CREDITS;
        end
        rst_n = 1'b1;
        drive();
        resets++;
      end
    end

    // Verdict
    missing = "";
    if (age10 == 0)      missing = {missing, " age10"};
    if (age11 == 0)      missing = {missing, " age11"};
    if (full == 0)       missing = {missing, " full"};
    if (doubles == 0)    missing = {missing, " double"};
    if (wraps == 0)      missing = {missing, " wraps"};
    if (drops == 0)      missing = {missing, " drops"};
    if (expired == 0)    missing = {missing, " expired"};
    if (pair_runs == 0)  missing = {missing, " pair_runs"};
    if (issued_run == 0) missing = {missing, " issued_run"};
    if (saturated == 0)  missing = {missing, " saturated"};
    if (resets == 0)     missing = {missing, " resets"};

    $display("Coverage age10 %0d age11 %0d full %0d double %0d wraps %0d drops %0d expired %0d pair_runs %0d issued_run %0d saturated %0d resets %0d",
             age10, age11, full, doubles, wraps, drops, expired, pair_runs, issued_run, saturated, resets);
    if (mismatches == 0 && missing == "") begin
      $display("PASS merge lockstep: %0d cycles, 0 mismatches", cycles);
    end else begin
      $display("FAIL merge lockstep: %0d cycles, %0d mismatches%s%s", cycles, mismatches,
               missing == "" ? "" : ", never seen:", missing);
      $fatal(1, "merge lockstep failed");
    end
    $finish;
  end

endmodule

// ----------------------------------------------------------------
// scan_shift.sv  Shift through every scan chain of a netlist
// ----------------------------------------------------------------
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD = 50.0;
  localparam int  MARGIN = 16;

  logic                clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // ----------------------------------------------------------------
  // Netlist under test
  // ----------------------------------------------------------------

  // Functional inputs rest at 0 and both resets stay released, so
  // only the scan path moves data.
`ifdef SCAN_TOP
  spc_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .sc_clk     (clk),
    .sc_rst_n   (1'b1),
    .clu0_valid (1'b0),
    .clu0_data  ('0),
    .clu1_valid (1'b0),
    .clu1_data  ('0),
    .clu2_valid (1'b0),
    .clu2_data  ('0),
    .clu3_valid (1'b0),
    .clu3_data  ('0),
    .bx_valid   (1'b0),
    .bx_id      ('0),
    .thit_valid (1'b0),
    .thit_data  ('0),
    .stub_valid (),
    .stub_data  (),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   ('0),
    .cfg_wdata  ('0),
    .cfg_ack    (),
    .cfg_rdata  (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  spc_slice dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .clu_valid   (1'b0),
    .clu_data    ('0),
    .left_in     ('0),
    .left_out    (),
    .right_in    ('0),
    .right_out   (),
    .bx_first    (1'b0),
    .bx_id       ('0),
    .stub_valid  (),
    .stub_data   (),
    .stub_credit ('0),
    .cfg_wr      (1'b0),
    .cfg_rd      (1'b0),
    .cfg_addr    ('0),
    .cfg_wdata   ('0),
    .cfg_rdata   (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // ----------------------------------------------------------------
  // Pattern
  // ----------------------------------------------------------------

  // Alternating bits, then zeros with a single one in the middle
  function automatic logic pattern(int cycle, int span);
    if (cycle < span) begin
      return cycle[0];
    end
    return cycle == 2 * span;
  endfunction

  // ----------------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------------

  // Outputs are sampled and inputs driven on the falling edge, half a
  // period away from every capture.
  int longest;
  int span;
  int cycles;
  int errors;
  int arrival [CHAINS];
  int lost    [CHAINS];

  initial begin
    longest = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
      arrival[chain] = -1;
      lost[chain]    = 0;
    end
    span   = longest + MARGIN;
    cycles = 3 * span + 1;
    errors = 0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      foreach (LENGTH[chain]) begin
        logic expected;
        logic seen;
        seen = scan_out[chain];
        if (cycle >= LENGTH[chain]) begin
          expected = pattern(cycle - LENGTH[chain], span) ^ INVERT[chain];
          if (seen !== expected) begin
            if (lost[chain] == 0) begin
              $display("FAIL chain %0d: bit %0d lost, scan_out is %b where %b was shifted in",
                       chain, cycle - LENGTH[chain], seen, expected);
            end
            lost[chain]++;
          end
        end
        if (cycle > 2 * span && arrival[chain] < 0 && (seen ^ INVERT[chain]) === 1'b1) begin
          arrival[chain] = cycle - 2 * span;
        end
      end
      foreach (LENGTH[chain]) begin
        scan_in[chain] <= pattern(cycle, span);
      end
    end

    // The walking one shows the length in cycles
    foreach (LENGTH[chain]) begin
      if (arrival[chain] < 0) begin
        $display("FAIL chain %0d: the single one never reached scan_out[%0d]", chain, chain);
        errors++;
      end else if (arrival[chain] != LENGTH[chain]) begin
        $display("FAIL chain %0d: shifts in %0d cycles, holds %0d scan flops",
                 chain, arrival[chain], LENGTH[chain]);
        errors++;
      end
      if (lost[chain] != 0) begin
        $display("FAIL chain %0d: %0d of %0d bits lost", chain, lost[chain], cycles - LENGTH[chain]);
        errors++;
      end
      if (arrival[chain] == LENGTH[chain] && lost[chain] == 0) begin
        $display("     chain %0d: %0d cycles, %0d bits through", chain, arrival[chain], cycles - LENGTH[chain]);
      end
    end

    if (errors != 0) begin
      $error("scan shift: %0d failures", errors);
    end else begin
      $display("PASS scan shift through %0d chains, %0d cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule

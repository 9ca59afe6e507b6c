// ----------------------------------------------------------------
// fourstate_tb.sv  No unknown control output after reset
// ----------------------------------------------------------------
`timescale 1ns / 1ps

module fourstate_tb;

  localparam real CLK_PERIOD    = 12.475;
  localparam real SC_CLK_PERIOD = 100.0;
  localparam int  RESET_CYCLES  = 8;
  localparam int  IDLE_CYCLES   = 400;
  localparam int  CROSSINGS     = 24;
  localparam int  LANES         = 6;

  logic clk    = 1'b0;
  logic sc_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // The register port clock starts out of phase with clk
  initial begin
    #3.3;
    forever #(SC_CLK_PERIOD / 2) sc_clk = ~sc_clk;
  end

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------

  logic         rst_n     = 1'b0;
  logic         sc_rst_n  = 1'b0;
  logic [3:0]   clu_valid = '0;
  logic [143:0] clu_data [4];
  logic         bx_valid  = 1'b0;
  logic [8:0]   bx_id     = '0;
  logic         thit_valid = 1'b0;
  logic [127:0] thit_data  = '0;
  logic [1:0]   stub_valid;
  logic [63:0]  stub_data;
  logic         cfg_req   = 1'b0;
  logic         cfg_we    = 1'b0;
  logic [15:0]  cfg_addr  = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [7:0]   scan_out;

  initial begin
    foreach (clu_data[slice]) begin
      clu_data[slice] = '0;
    end
  end

  spc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .sc_clk     (sc_clk),
    .sc_rst_n   (sc_rst_n),
    .clu0_valid (clu_valid[0]),
    .clu0_data  (clu_data[0]),
    .clu1_valid (clu_valid[1]),
    .clu1_data  (clu_data[1]),
    .clu2_valid (clu_valid[2]),
    .clu2_data  (clu_data[2]),
    .clu3_valid (clu_valid[3]),
    .clu3_data  (clu_data[3]),
    .bx_valid   (bx_valid),
    .bx_id      (bx_id),
    .thit_valid (thit_valid),
    .thit_data  (thit_data),
    .stub_valid (stub_valid),
    .stub_data  (stub_data),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // ----------------------------------------------------------------
  // Watched controls
  // ----------------------------------------------------------------

  // Each entry is a name and its value, read on every falling edge of
  // clk once both resets have ended
  typedef struct {
    string       name;
    logic [31:0] value;
    int          width;
  } control_t;

  control_t controls [$];

  function automatic void watch(string name, logic [31:0] value, int width);
    controls.push_back('{name, value, width});
  endfunction

  function automatic void sample_controls();
    controls.delete();

    watch("stub_valid",                 stub_valid, 2);
    watch("cfg_ack",                    cfg_ack, 1);

    // Top registers
    watch("rst_sync_n",                 dut.rst_sync_n, 1);
    watch("sc_rst_sync_n",              dut.sc_rst_sync_n, 1);
    watch("bx_first",                   dut.bx_first, 1);

    // Merger
    watch("u_merge.stub_credit",        dut.u_merge.stub_credit, 8);
    watch("u_merge.lane_valid",         dut.u_merge.lane_valid, 2);

    // Hit writer
    watch("u_hit_write.write_en",       dut.u_hit_write.write_en, 1);
    watch("u_hit_write.written",        dut.u_hit_write.written, 1);
    watch("u_hit_write.started",        dut.u_hit_write.started, 1);
    watch("u_hit_write.covered",        dut.u_hit_write.covered, 1);

    // Tagger and its SRAM selects
    watch("u_tag.stub_valid",           dut.u_tag.stub_valid, 2);
    watch("u_tag.bend_done",            dut.u_tag.bend_done, 1);
    watch("u_tag.offset_done",          dut.u_tag.offset_done, 1);
    watch("u_tag.hit_sel0",             dut.u_tag.hit_sel0, 1);
    watch("u_tag.hit_write0",           dut.u_tag.hit_write0, 1);
    watch("u_tag.hit_sel1",             dut.u_tag.hit_sel1, 1);
    watch("u_tag.bend_sel0",            dut.u_tag.bend_sel0, 1);
    watch("u_tag.bend_write0",          dut.u_tag.bend_write0, 1);
    watch("u_tag.bend_sel1",            dut.u_tag.bend_sel1, 1);
    watch("u_tag.offset_sel0",          dut.u_tag.offset_sel0, 1);
    watch("u_tag.offset_write0",        dut.u_tag.offset_write0, 1);
    watch("u_tag.offset_sel1",          dut.u_tag.offset_sel1, 1);

    // Register port
    watch("u_cfg.slice_wr",             dut.u_cfg.slice_wr, 4);
    watch("u_cfg.slice_rd",             dut.u_cfg.slice_rd, 4);
    watch("u_cfg.table_access",         dut.u_cfg.table_access, 1);

    // Slices
    watch("u_slice0.stub_valid",        dut.u_slice0.stub_valid, 2);
    watch("u_slice1.stub_valid",        dut.u_slice1.stub_valid, 2);
    watch("u_slice2.stub_valid",        dut.u_slice2.stub_valid, 2);
    watch("u_slice3.stub_valid",        dut.u_slice3.stub_valid, 2);
    watch("u_slice0.candidate_valid",   dut.u_slice0.candidate_valid, 20);
    watch("u_slice1.candidate_valid",   dut.u_slice1.candidate_valid, 20);
    watch("u_slice2.candidate_valid",   dut.u_slice2.candidate_valid, 20);
    watch("u_slice3.candidate_valid",   dut.u_slice3.candidate_valid, 20);
    watch("u_slice0.seed_valid",        dut.u_slice0.seed_valid, LANES);
    watch("u_slice1.seed_valid",        dut.u_slice1.seed_valid, LANES);
    watch("u_slice2.seed_valid",        dut.u_slice2.seed_valid, LANES);
    watch("u_slice3.seed_valid",        dut.u_slice3.seed_valid, LANES);
    watch("u_slice0.lane_valid",        dut.u_slice0.lane_valid, LANES);
    watch("u_slice1.lane_valid",        dut.u_slice1.lane_valid, LANES);
    watch("u_slice2.lane_valid",        dut.u_slice2.lane_valid, LANES);
    watch("u_slice3.lane_valid",        dut.u_slice3.lane_valid, LANES);
  endfunction

  // ----------------------------------------------------------------
  // Check
  // ----------------------------------------------------------------

  logic checking = 1'b0;
  int   samples  = 0;
  int   stubs    = 0;
  int   acks     = 0;
  int   unknown [string];
  realtime first_seen [string];

  always @(negedge clk) begin
    if (checking) begin
      sample_controls();
      foreach (controls[index]) begin
        logic [31:0] mask;
        string       name;
        mask = 32'((64'd1 << controls[index].width) - 1);
        name = controls[index].name;
        if ($isunknown(controls[index].value & mask)) begin
          if (!unknown.exists(name)) begin
            unknown[name]    = 0;
            first_seen[name] = $realtime;
            $display("FAIL %s is %b at %0.3f ns", name, controls[index].value & mask, $realtime);
          end
          unknown[name]++;
        end
      end
      samples++;
      if (!$isunknown(stub_valid)) begin
        stubs += stub_valid[0] + stub_valid[1];
      end
    end
  end

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------

  function automatic logic [11:0] cluster(int seed);
    logic [2:0] width;
    width = 3'(1 + (seed % 7));
    return {width, 9'((seed * 37) % 512)};
  endfunction

  // One crossing on every slice, with hits in every zone
  task automatic crossing(int number);
    for (int beat = 0; beat < 2; beat++) begin
      @(negedge clk);
      bx_valid   <= beat == 0;
      bx_id      <= 9'(number);
      clu_valid  <= 4'b1111;
      thit_valid <= 1'b1;
      for (int slice = 0; slice < 4; slice++) begin
        logic [143:0] words;
        for (int word = 0; word < 12; word++) begin
          words[12 * word +: 12] = (word < 4 + (number + slice) % 6)
                                   ? cluster(97 * number + 13 * slice + 5 * word + beat)
                                   : 12'd0;
        end
        clu_data[slice] <= words;
      end
      for (int slot = 0; slot < 4; slot++) begin
        logic [1:0] zone;
        zone = 2'(2 * beat + slot / 2);
        thit_data[32 * slot +: 32] <= {slot[0] == 1'b0, 9'(number), zone,
                                       6'((number + 11 * slot) % 64), 5'd0, 9'((number * 29 + slot) % 512)};
      end
    end
    @(negedge clk);
    bx_valid   <= 1'b0;
    clu_valid  <= 4'b0000;
    thit_valid <= 1'b0;
  endtask

  // One four-phase access on the register port
  task automatic access(logic write, logic [15:0] address, logic [31:0] data);
    @(negedge sc_clk);
    cfg_we    <= write;
    cfg_addr  <= address;
    cfg_wdata <= data;
    cfg_req   <= 1'b1;
    for (int cycle = 0; cfg_ack !== 1'b1; cycle++) begin
      if (cycle == 200) begin
        $error("no acknowledge for address %h", address);
        break;
      end
      @(negedge sc_clk);
    end
    cfg_req <= 1'b0;
    for (int cycle = 0; cfg_ack !== 1'b0; cycle++) begin
      if (cycle == 200) begin
        $error("acknowledge stuck at address %h", address);
        break;
      end
      @(negedge sc_clk);
    end
    acks++;
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  // Both resets start together at their minimum length of 8 cycles of
  // their own clock, so rst_n ends first
  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge sc_clk);
        @(negedge sc_clk);
        sc_rst_n <= 1'b1;
      end
    join
    @(negedge clk);
    checking <= 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk);

    // Slice 1 window 0, then the identity word
    access(1'b1, 16'h0020, 32'h0000_0a1c);
    access(1'b0, 16'h0080, 32'h0);

    for (int number = 0; number < CROSSINGS; number++) begin
      crossing(number);
    end
    repeat (100) @(negedge clk);

    $display("     traffic: %0d crossings, %0d stubs out, %0d register accesses", CROSSINGS, stubs, acks);
    foreach (unknown[name]) begin
      $display("     %-26s unknown in %0d of %0d cycles", name, unknown[name], samples);
    end
    if (unknown.num() != 0) begin
      $error("four-state: %0d of %0d controls unknown after reset", unknown.num(), controls.size());
    end else begin
      $display("PASS four-state: %0d controls known in %0d cycles after reset", controls.size(), samples);
    end
    $finish;
  end

endmodule

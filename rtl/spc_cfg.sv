// ----------------------------------------------------------------
// spc_cfg.sv  Register port, handshake and register file
// ----------------------------------------------------------------

module spc_cfg #(
  parameter int LANES = 6
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            sc_clk,
  input  logic            sc_rst_n,
  input  logic            scan_en,

  input  logic            cfg_req,
  input  logic            cfg_we,
  input  logic [15:0]     cfg_addr,
  input  logic [31:0]     cfg_wdata,
  output logic            cfg_ack,
  output logic [31:0]     cfg_rdata,

  output logic [3:0]      slice_wr,
  output logic [3:0]      slice_rd,
  output logic [4:0]      slice_addr,
  output logic [15:0]     slice_wdata,
  input  logic [3:0][15:0] slice_rdata,

  output logic            table_access,
  output logic            table_offset,
  output logic            table_write,
  output logic [9:0]      table_addr,
  output logic [31:0]     table_wdata,
  input  logic            bend_done,
  input  logic            offset_done,
  input  logic [7:0]      bend_rdata,
  input  logic [31:0]     offset_rdata,

  input  logic [15:0]     drop_count,
  input  logic [15:0]     missing_count,
  input  logic [15:0]     repeat_count,
  input  logic [15:0]     collision_count,
  output logic            clear_drops,
  output logic            clear_missing,
  output logic            clear_repeat,
  output logic            clear_collisions
);

  localparam logic [15:0] IDENTITY = 16'h5350;

  // Handshake between the clocks
  logic        request;
  logic        done;
  logic [31:0] result;

  // ----------------------------------------------------------------
  // sc_clk side
  // ----------------------------------------------------------------

  logic        done_sync;
  logic        accept;
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;

  spc_sync u_sync_done (
    .clk (sc_clk),
    .d   (done),
    .q   (done_sync)
  );

  assign accept = cfg_req && !request && !cfg_ack && !done_sync;

  logic sc_clk_held;

  spc_clock_gate u_gate_held (
    .clk         (sc_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (sc_clk_held)
  );

  always_ff @(posedge sc_clk_held) begin
    held_we    <= cfg_we;
    held_addr  <= cfg_addr;
    held_wdata <= cfg_wdata;
  end

  always_ff @(posedge sc_clk or negedge sc_rst_n) begin
    if (!sc_rst_n) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
    end else if (accept) begin
      request <= 1'b1;
    end else if (request && done_sync) begin
      request <= 1'b0;
      cfg_ack <= 1'b1;
    end else if (cfg_ack && !cfg_req) begin
      cfg_ack <= 1'b0;
    end
  end

  logic sc_clk_rdata;

  spc_clock_gate u_gate_rdata (
    .clk         (sc_clk),
    .enable      (request && done_sync && !held_we),
    .test_enable (scan_en),
    .gated_clk   (sc_clk_rdata)
  );

  always_ff @(posedge sc_clk_rdata or negedge sc_rst_n) begin
    if (!sc_rst_n) begin
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rdata <= result;
    end
  end

  // ----------------------------------------------------------------
  // clk side control
  // ----------------------------------------------------------------

  logic       request_sync;
  logic       running;
  logic [2:0] step;
  logic [3:0] settle;
  logic       start;
  logic       finish;

  spc_sync u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Requests wait 15 cycles after a clk reset. A replayed read must not
  // change the result while the sc_clk side may still take it on an
  // acknowledge from before the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 4'd0;
    end else if (settle != 4'hF) begin
      settle <= settle + 4'd1;
    end
  end

  assign start = request_sync && !running && !done && settle == 4'hF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done    <= 1'b0;
      step    <= 3'd0;
    end else if (start) begin
      running <= 1'b1;
      step    <= 3'd0;
    end else if (running) begin
      step <= step + 3'd1;
      if (finish) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end else if (done && !request_sync) begin
      done <= 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Access registers
  // ----------------------------------------------------------------

  logic        kind_slice;
  logic        kind_top;
  logic        kind_bend;
  logic        kind_offset;
  logic        access_we;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        clk_access;

  spc_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (clk_access)
  );

  always_ff @(posedge clk_access) begin
    kind_slice   <= held_addr[15:7] == 9'h000;
    kind_top     <= held_addr[15:3] == 13'h0010;
    kind_bend    <= held_addr[15:10] == 6'b000001;
    kind_offset  <= held_addr[15:8] == 8'h08;
    access_we    <= held_we;
    access_addr  <= held_addr[9:0];
    access_wdata <= held_wdata;
  end

  // The slice bus has its own copy, so that the table access registers
  // do not also drive the long route to the slices.
  always_ff @(posedge clk_access) begin
    slice_addr  <= held_addr[4:0];
    slice_wdata <= held_wdata[15:0];
  end

  assign table_offset = kind_offset;
  assign table_write  = access_we;
  assign table_addr   = access_addr;
  assign table_wdata  = access_wdata;

  // ----------------------------------------------------------------
  // Access
  // ----------------------------------------------------------------

  logic issue;

  assign issue = running && step == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_wr <= 4'b0000;
      slice_rd <= 4'b0000;
    end else begin
      for (int s = 0; s < 4; s++) begin
        slice_wr[s] <= issue && kind_slice && access_addr[6:5] == 2'(s) && access_we;
        slice_rd[s] <= issue && kind_slice && access_addr[6:5] == 2'(s) && !access_we;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_access <= 1'b0;
    end else begin
      table_access <= issue && (kind_bend || kind_offset);
    end
  end

  logic clear_top;

  assign clear_top = issue && kind_top && access_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_drops      <= 1'b0;
      clear_missing    <= 1'b0;
      clear_repeat     <= 1'b0;
      clear_collisions <= 1'b0;
    end else begin
      clear_drops      <= clear_top && access_addr[2:0] == 3'd1;
      clear_missing    <= clear_top && access_addr[2:0] == 3'd2;
      clear_repeat     <= clear_top && access_addr[2:0] == 3'd3;
      clear_collisions <= clear_top && access_addr[2:0] == 3'd4;
    end
  end

  // The slice bus has one register stage each way in the top, so slice
  // read data is ready in step 5, four cycles after the strobe register.
  always_comb begin
    if (kind_slice) begin
      finish = step == 3'd5;
    end else if (kind_bend) begin
      finish = bend_done;
    end else if (kind_offset) begin
      finish = offset_done;
    end else begin
      finish = 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------

  logic [31:0] top_value;
  logic [31:0] read_value;

  always_comb begin
    case (access_addr[2:0])
      3'd0:    top_value = {IDENTITY, 8'd0, 8'(LANES)};
      3'd1:    top_value = {16'd0, drop_count};
      3'd2:    top_value = {16'd0, missing_count};
      3'd3:    top_value = {16'd0, repeat_count};
      3'd4:    top_value = {16'd0, collision_count};
      default: top_value = 32'd0;
    endcase
  end

  always_comb begin
    if (kind_slice) begin
      read_value = {16'd0, slice_rdata[access_addr[6:5]]};
    end else if (kind_top) begin
      read_value = top_value;
    end else if (kind_bend) begin
      read_value = {24'd0, bend_rdata};
    end else if (kind_offset) begin
      read_value = offset_rdata;
    end else begin
      read_value = 32'd0;
    end
  end

  logic clk_result;

  spc_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (running && finish && !access_we),
    .test_enable (scan_en),
    .gated_clk   (clk_result)
  );

  always_ff @(posedge clk_result) begin
    result <= read_value;
  end

endmodule

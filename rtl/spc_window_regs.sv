// ----------------------------------------------------------------
// spc_window_regs.sv  Slice windows, width cut and counters
// ----------------------------------------------------------------
module spc_window_regs #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_wr,
  input  logic        cfg_rd,
  input  logic [4:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] cfg_rdata,
  input  logic [3:0]  unpaired_seeds,
  input  logic [2:0]  queue_drops,
  output logic [79:0] windows,
  output logic [2:0]  width_cut
);

  localparam logic [4:0] WIDTH_CUT_ADDRESS = 5'd8;
  localparam logic [4:0] UNPAIRED_ADDRESS  = 5'd16;
  localparam logic [4:0] DROPS_ADDRESS     = 5'd17;

  // -- Request registers --------------------------------------------

  logic        write_strobe;
  logic        read_strobe;
  logic [4:0]  address;
  logic [4:0]  write_high;
  logic [4:0]  write_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_strobe <= 1'b0;
      read_strobe  <= 1'b0;
    end else begin
      write_strobe <= cfg_wr;
      read_strobe  <= cfg_rd;
    end
  end

  always_ff @(posedge clk) begin
    address    <= cfg_addr;
    write_high <= cfg_wdata[12:8];
    write_low  <= cfg_wdata[4:0];
  end

  // -- Region windows -----------------------------------------------

  // Every gate of this unit also opens while rst_n is low. The flops
  // behind it then take their reset on a clock edge as well, which a
  // simulator that starts with rst_n already low needs.
  //
  // Windows change at once on a write. The pair search takes its
  // bounds from them only when it loads the candidates of a crossing,
  // so every crossing sees one set.
  logic [7:0][9:0] window_set;

  for (genvar r = 0; r < 8; r++) begin : g_window
    logic       window_clk;
    logic [9:0] window;

    spc_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (write_strobe && address == 5'(r))),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    // low = -8, high = 7
    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        window <= 10'b00111_11000;
      end else begin
        window <= {write_high, write_low};
      end
    end

    assign window_set[r] = window;
  end

  assign windows = window_set;

  // -- Width cut ----------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_cut <= 3'd4;
    end else if (write_strobe && address == WIDTH_CUT_ADDRESS) begin
      width_cut <= write_low[2:0];
    end
  end

  // -- Counters -----------------------------------------------------

  logic [15:0] unpaired_count;
  logic [15:0] drop_count;

  if (2 * LANES < 12) begin : g_unpaired
    logic        unpaired_clear;
    logic        unpaired_clk;
    logic [16:0] unpaired_sum;

    assign unpaired_clear = write_strobe && address == UNPAIRED_ADDRESS;
    assign unpaired_sum = {1'b0, unpaired_clear ? 16'd0 : unpaired_count} + {13'd0, unpaired_seeds};

    spc_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || unpaired_clear || unpaired_seeds != 4'd0),
      .test_enable (scan_en),
      .gated_clk   (unpaired_clk)
    );

    always_ff @(posedge unpaired_clk or negedge rst_n) begin
      if (!rst_n) begin
        unpaired_count <= 16'd0;
      end else begin
        unpaired_count <= unpaired_sum[16] ? 16'hffff : unpaired_sum[15:0];
      end
    end
  end else begin : g_no_unpaired
    assign unpaired_count = 16'd0;
  end

  logic        drop_clear;
  logic        drop_clk;
  logic [16:0] drop_sum;

  assign drop_clear = write_strobe && address == DROPS_ADDRESS;
  assign drop_sum = {1'b0, drop_clear ? 16'd0 : drop_count} + {14'd0, queue_drops};

  spc_clock_gate u_gate_drop (
    .clk         (clk),
    .enable      (!rst_n || drop_clear || queue_drops != 3'd0),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else begin
      drop_count <= drop_sum[16] ? 16'hffff : drop_sum[15:0];
    end
  end

  // -- Read data ----------------------------------------------------

  logic [15:0] read_value;
  logic        read_clk;

  always_comb begin
    case (address)
      WIDTH_CUT_ADDRESS: read_value = {13'd0, width_cut};
      UNPAIRED_ADDRESS:  read_value = unpaired_count;
      DROPS_ADDRESS:     read_value = drop_count;
      default:           read_value = (address < 5'd8) ? {3'd0, window_set[address[2:0]][9:5], 3'd0, window_set[address[2:0]][4:0]} : 16'd0;
    endcase
  end

  spc_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (!rst_n || read_strobe),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= 16'd0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

endmodule

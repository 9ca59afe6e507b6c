// ----------------------------------------------------------------
// spc_merge_release.sv  Release 1.4 merger, kept as the lockstep reference
// ----------------------------------------------------------------

module spc_merge_release (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [8:0]            crossing_now,
  input  logic                  write_cycle,
  input  logic                  table_access,

  input  logic [3:0][1:0]       stub_valid,
  input  logic [3:0][45:0]      stub_data,
  output logic [3:0][1:0]       stub_credit,

  output logic [1:0]            lane_valid,
  output logic [1:0][1:0]       lane_slice,
  output logic [1:0][22:0]      lane_stub,

  input  logic                  clear_drops,
  output logic [15:0]           drop_count
);

  localparam int SLICES    = 4;
  localparam int DEPTH     = 8;
  localparam int SLOTS     = 2 * SLICES;
  localparam int AGE_LIMIT = 10;
  localparam int AGES      = AGE_LIMIT + 1;

  // Entry: crossing [22:14], seed position [13:5], raw bend [4:0]
  logic [SLICES-1:0][DEPTH-1:0][22:0] entry;
  logic [SLICES-1:0][3:0]             count;

  // ----------------------------------------------------------------
  // Offered entries and their age
  // ----------------------------------------------------------------

  // An offered entry is at most 10 crossings old, so four bits of the age
  // order the entries. The second entry of a FIFO is never older than the
  // head, because a slice sends its crossings in order.
  logic [SLICES-1:0]          expired;
  logic [SLOTS-1:0]           offered;
  logic [SLOTS-1:0][3:0]      age;
  logic [SLOTS-1:0][AGES-1:0] age_code;
  logic [AGES-1:0]            present;

  always_comb begin
    present = '0;
    for (int k = 0; k < SLICES; k++) begin
      logic [8:0] head_age;
      head_age       = crossing_now - entry[k][0][22:14];
      age[2*k]       = head_age[3:0];
      age[2*k+1]     = crossing_now[3:0] - entry[k][1][17:14];
      expired[k]     = count[k] != 4'd0 && head_age > 9'(AGE_LIMIT);
      offered[2*k]   = count[k] != 4'd0 && !expired[k];
      offered[2*k+1] = count[k] > 4'd1 && !expired[k];
    end
    for (int j = 0; j < SLOTS; j++) begin
      for (int v = 0; v < AGES; v++) begin
        age_code[j][v] = offered[j] && age[j] == 4'(v);
      end
      present |= age_code[j];
    end
  end

  // ----------------------------------------------------------------
  // Oldest and next oldest crossing
  // ----------------------------------------------------------------

  logic [AGES-1:0]  oldest_age;
  logic [AGES-1:0]  second_age;
  logic [SLOTS-1:0] oldest;
  logic [SLOTS-1:0] second;

  always_comb begin
    for (int v = 0; v < AGES; v++) begin
      logic above_one;
      logic above_two;
      above_one = 1'b0;
      above_two = 1'b0;
      for (int u = v + 1; u < AGES; u++) begin
        above_one |= present[u];
        for (int w = u + 1; w < AGES; w++) begin
          above_two |= present[u] && present[w];
        end
      end
      oldest_age[v] = present[v] && !above_one;
      second_age[v] = present[v] && above_one && !above_two;
    end
    for (int j = 0; j < SLOTS; j++) begin
      oldest[j] = (age_code[j] & oldest_age) != '0;
      second[j] = (age_code[j] & second_age) != '0;
    end
  end

  // First and second slot of each, in slice order with the head first
  logic [SLOTS-1:0] oldest_first;
  logic [SLOTS-1:0] oldest_next;
  logic [SLOTS-1:0] second_first;
  logic [SLOTS-1:0] second_next;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      logic oldest_one;
      logic oldest_two;
      logic second_one;
      logic second_two;
      oldest_one = 1'b0;
      oldest_two = 1'b0;
      second_one = 1'b0;
      second_two = 1'b0;
      for (int m = 0; m < j; m++) begin
        oldest_one |= oldest[m];
        second_one |= second[m];
        for (int n = 0; n < m; n++) begin
          oldest_two |= oldest[m] && oldest[n];
          second_two |= second[m] && second[n];
        end
      end
      oldest_first[j] = oldest[j] && !oldest_one;
      oldest_next[j]  = oldest[j] && oldest_one && !oldest_two;
      second_first[j] = second[j] && !second_one;
      second_next[j]  = second[j] && second_one && !second_two;
    end
  end

  // ----------------------------------------------------------------
  // Lane assignment
  // ----------------------------------------------------------------

  logic [SLOTS-1:0] pick0;
  logic [SLOTS-1:0] pick1;

  // In a hit write cycle both lanes read port 1 of the hit buffers, so a
  // lone oldest stub waits when the next crossing can fill both lanes.
  always_comb begin
    if (table_access) begin
      pick0 = '0;
      pick1 = '0;
    end else if (oldest_next != '0) begin
      pick0 = oldest_first;
      pick1 = oldest_next;
    end else if (!write_cycle) begin
      pick0 = oldest_first;
      pick1 = second_first;
    end else if (second_next != '0) begin
      pick0 = second_first;
      pick1 = second_next;
    end else begin
      pick0 = oldest_first;
      pick1 = '0;
    end
  end

  always_comb begin
    lane_valid = {pick1 != '0, pick0 != '0};
    lane_slice = '0;
    lane_stub  = '0;
    for (int j = 0; j < SLOTS; j++) begin
      if (pick0[j]) begin
        lane_slice[0] |= 2'(j / 2);
        lane_stub[0]  |= entry[j/2][j%2];
      end
      if (pick1[j]) begin
        lane_slice[1] |= 2'(j / 2);
        lane_stub[1]  |= entry[j/2][j%2];
      end
    end
  end

  // ----------------------------------------------------------------
  // Slice FIFOs
  // ----------------------------------------------------------------

  for (genvar k = 0; k < SLICES; k++) begin : g_fifo
    logic        remove_head;
    logic        remove_next;
    logic        double;
    logic [3:0]  kept;
    logic [22:0] new0;
    logic [22:0] new1;

    assign remove_head = pick0[2*k] || pick1[2*k] || expired[k];
    assign remove_next = pick0[2*k+1] || pick1[2*k+1];
    assign double      = remove_head && remove_next;
    assign kept        = count[k] - 4'(remove_head) - 4'(remove_next);
    assign new0        = stub_data[k][22:0];
    assign new1        = stub_data[k][45:23];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[k] <= 4'd0;
      end else begin
        count[k] <= kept + 4'(stub_valid[k][0]) + 4'(stub_valid[k][1]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stub_credit[k] <= 2'b00;
      end else begin
        stub_credit[k] <= {remove_next, remove_head};
      end
    end

    // Entries move up by the number removed, and new stubs land behind
    // the kept ones. When the second entry leaves alone, the head stays
    // and the rest move up by one.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic        shift;
      logic        load0;
      logic        load1;
      logic        gated_clk;
      logic [22:0] value;
      logic [22:0] step1;
      logic [22:0] step2;

      assign shift = 4'(i) < kept && (remove_head || (remove_next && i > 0));
      assign load0 = stub_valid[k][0] && 4'(i) == kept;
      assign load1 = stub_valid[k][1] && 4'(i) == kept + 4'd1;

      // Shifts never reach past the last entry, so those sources are free
      if (i + 1 < DEPTH) begin : g_step1
        assign step1 = entry[k][i+1];
      end else begin : g_step1_last
        assign step1 = new0;
      end

      if (i + 2 < DEPTH) begin : g_step2
        assign step2 = entry[k][i+2];
      end else begin : g_step2_last
        assign step2 = new0;
      end

      spc_clock_gate u_gate (
        .clk         (clk),
        .enable      (shift || load0 || load1),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (shift) begin
          value <= double ? step2 : step1;
        end else if (load0) begin
          value <= new0;
        end else begin
          value <= new1;
        end
      end

      assign entry[k][i] = value;
    end
  end

  // ----------------------------------------------------------------
  // Age drop counter
  // ----------------------------------------------------------------

  logic [2:0]  drops;
  logic [16:0] drop_sum;

  assign drops    = 3'(expired[0]) + 3'(expired[1]) + 3'(expired[2]) + 3'(expired[3]);
  assign drop_sum = {1'b0, drop_count} + {14'd0, drops};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else if (clear_drops) begin
      drop_count <= 16'd0;
    end else begin
      drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
    end
  end

endmodule

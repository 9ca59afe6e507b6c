// ----------------------------------------------------------------
// spc_merge.sv  Slice stub merger, oldest crossing first
// ----------------------------------------------------------------

module spc_merge (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  crossing_valid,
  input  logic [8:0]            crossing_id,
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
  logic [SLICES-1:0]                  nonempty;
  logic [SLICES-1:0]                  several;

  // ----------------------------------------------------------------
  // Crossing reference
  // ----------------------------------------------------------------

  // Own copy of the top's crossing counter, loaded in the same cycles.
  // The ages below are formed for the value that it holds after the
  // next edge.
  logic [8:0] crossing;
  logic [8:0] crossing_next;

  assign crossing_next = crossing_valid ? crossing_id : crossing;

  // The marker comes from the port late in the cycle, so the drops at a
  // step of one crossing are prepared from registers for that step and
  // taken when it comes.
  logic [8:0] crossing_step;
  logic       step;

  assign crossing_step = crossing + 9'd1;
  assign step          = crossing_valid && crossing_id == crossing_step;

  logic clk_crossing;

  spc_clock_gate u_gate_crossing (
    .clk         (clk),
    .enable      (crossing_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_crossing)
  );

  always_ff @(posedge clk_crossing) begin
    crossing <= crossing_id;
  end

  // ----------------------------------------------------------------
  // Offered entries and their age
  // ----------------------------------------------------------------

  // An offered entry is at most 10 crossings old, so four bits of the age
  // order the entries. The second entry of a FIFO is never older than the
  // head, because a slice sends its crossings in order. The ages of the
  // first two entries are held in registers beside them, written at the
  // edge that loads the entries, so the selection starts from registers.
  logic [SLICES-1:0][3:0]     head_age;
  logic [SLICES-1:0]          head_old;
  logic [SLICES-1:0][3:0]     next_age;
  logic [SLOTS-1:0]           offered;
  logic [SLOTS-1:0][3:0]      age;
  logic [SLOTS-1:0][AGES-1:0] age_code;
  logic [AGES-1:0]            present;

  always_comb begin
    present = '0;
    for (int k = 0; k < SLICES; k++) begin
      age[2*k]       = head_age[k];
      age[2*k+1]     = next_age[k];
      offered[2*k]   = nonempty[k] && !head_old[k];
      offered[2*k+1] = several[k] && !head_old[k];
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

  logic [SLICES-1:0] drop_head;
  logic [SLICES-1:0] drop_next;

  for (genvar k = 0; k < SLICES; k++) begin : g_fifo
    logic                  pick_head;
    logic                  pick_next;
    logic                  purge;
    logic                  same_next;
    logic [4:0]            step_low;
    logic                  step_near;
    logic                  remove_head;
    logic                  remove_next;
    logic                  double;
    logic                  single;
    logic [2:0][5:0]       filled;
    logic [2:0][DEPTH-1:0] stays;
    logic [2:0][DEPTH-1:0] lands0;
    logic [2:0][DEPTH-1:0] lands1;
    logic [22:0]           new0;
    logic [22:0]           new1;
    logic [DEPTH-1:0]      shift;
    logic [DEPTH-1:0]      load0;
    logic [DEPTH-1:0]      load1;

    // A head that is over the limit, or that a step of one crossing takes
    // over it, leaves at the edge with the entry behind it when that one
    // is of the same crossing, so that the entries of a crossing leave at
    // two a cycle as they age and a FIFO head stays within the limit.
    assign step_low    = {1'b0, crossing_step[3:0]} - {1'b0, entry[k][0][17:14]};
    assign step_near   = step_low[4] ? crossing_step[8:4] == entry[k][0][22:18] + 5'd1 : crossing_step[8:4] == entry[k][0][22:18];
    assign purge       = nonempty[k] && (head_old[k] || step && (!step_near || step_low[3:0] > 4'(AGE_LIMIT)));
    assign same_next   = several[k] && entry[k][1][22:14] == entry[k][0][22:14];
    assign pick_head   = pick0[2*k] || pick1[2*k];
    assign pick_next   = pick0[2*k+1] || pick1[2*k+1];
    assign remove_head = pick_head || purge;
    assign remove_next = pick_next || purge && same_next;
    assign double      = remove_head && remove_next;
    assign single      = remove_head != remove_next;
    assign new0        = stub_data[k][22:0];
    assign new1        = stub_data[k][45:23];

    // The removals are known last, so every count and entry decision is
    // formed for zero, one and two removals and picked by them.
    always_comb begin
      for (int removed = 0; removed < 3; removed++) begin
        logic [3:0] total;
        total           = count[k] - 4'(removed) + 4'(stub_valid[k][0]) + 4'(stub_valid[k][1]);
        filled[removed] = {total > 4'd1, total != 4'd0, total};
        for (int i = 0; i < DEPTH; i++) begin
          stays[removed][i]  = 4'(i) < count[k] - 4'(removed);
          lands0[removed][i] = 4'(i) == count[k] - 4'(removed);
          lands1[removed][i] = 4'(i) == count[k] - 4'(removed) + 4'd1;
        end
      end
    end

    // Two flags of the count are kept beside it, so that the offers start
    // from registers.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[k]    <= 4'd0;
        nonempty[k] <= 1'b0;
        several[k]  <= 1'b0;
      end else begin
        {several[k], nonempty[k], count[k]} <= double ? filled[2] : single ? filled[1] : filled[0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stub_credit[k] <= 2'b00;
      end else begin
        stub_credit[k] <= {remove_next, remove_head};
      end
    end

    // Drops, counted a cycle later
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drop_head[k] <= 1'b0;
        drop_next[k] <= 1'b0;
      end else begin
        drop_head[k] <= purge && !pick_head;
        drop_next[k] <= purge && same_next && !pick_next;
      end
    end

    // Entries move up by the number removed, and new stubs land behind
    // the kept ones. When the second entry leaves alone, the head stays
    // and the rest move up by one.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic        gated_clk;
      logic [22:0] value;
      logic [22:0] step1;
      logic [22:0] step2;

      logic stay;
      logic land0;
      logic land1;

      assign stay     = double ? stays[2][i] : single ? stays[1][i] : stays[0][i];
      assign land0    = double ? lands0[2][i] : single ? lands0[1][i] : lands0[0][i];
      assign land1    = double ? lands1[2][i] : single ? lands1[1][i] : lands1[0][i];
      assign shift[i] = stay && (remove_head || (remove_next && i > 0));
      assign load0[i] = stub_valid[k][0] && land0;
      assign load1[i] = stub_valid[k][1] && land1;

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
        .enable      (shift[i] || load0[i] || load1[i]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (shift[i]) begin
          value <= double ? step2 : step1;
        end else if (load0[i]) begin
          value <= new0;
        end else begin
          value <= new1;
        end
      end

      assign entry[k][i] = value;
    end

    // Ages of the first two entries after the next edge, formed for every
    // entry that can move there and picked as the entry itself is. The
    // second new stub never lands at the head, since it comes only with
    // the first.
    logic [3:0][8:0] head_source;
    logic [3:0][4:0] head_ahead;
    logic [4:0][3:0] next_source;
    logic [4:0][3:0] next_ahead;

    assign head_source = {new0[22:14], entry[k][2][22:14], entry[k][1][22:14], entry[k][0][22:14]};
    assign next_source = {new1[17:14], new0[17:14], entry[k][3][17:14], entry[k][2][17:14], entry[k][1][17:14]};

    // The age limit is applied before the pick, and the flag travels with
    // the four age bits, so that no compare follows the late selects. The
    // crossing comes from the port, so the age is formed from a 4-bit
    // difference and an equality of the upper bits, without a 9-bit carry.
    always_comb begin
      for (int m = 0; m < 4; m++) begin
        logic [4:0] low;
        logic [4:0] high_next;
        logic       near;
        low           = {1'b0, crossing_next[3:0]} - {1'b0, head_source[m][3:0]};
        high_next     = head_source[m][8:4] + 5'd1;
        near          = low[4] ? crossing_next[8:4] == high_next : crossing_next[8:4] == head_source[m][8:4];
        head_ahead[m] = {!near || low[3:0] > 4'(AGE_LIMIT), low[3:0]};
      end
      for (int m = 0; m < 5; m++) begin
        next_ahead[m] = crossing_next[3:0] - next_source[m];
      end
    end

    always_ff @(posedge clk) begin
      if (shift[0]) begin
        {head_old[k], head_age[k]} <= double ? head_ahead[2] : head_ahead[1];
      end else if (load0[0]) begin
        {head_old[k], head_age[k]} <= head_ahead[3];
      end else begin
        {head_old[k], head_age[k]} <= head_ahead[0];
      end
    end

    always_ff @(posedge clk) begin
      if (shift[1]) begin
        next_age[k] <= double ? next_ahead[2] : next_ahead[1];
      end else if (load0[1]) begin
        next_age[k] <= next_ahead[3];
      end else if (load1[1]) begin
        next_age[k] <= next_ahead[4];
      end else begin
        next_age[k] <= next_ahead[0];
      end
    end
  end

  // ----------------------------------------------------------------
  // Age drop counter
  // ----------------------------------------------------------------

  logic [3:0]  drops;
  logic [16:0] drop_sum;

  always_comb begin
    drops = '0;
    for (int k = 0; k < SLICES; k++) begin
      drops = drops + 4'(drop_head[k]) + 4'(drop_next[k]);
    end
  end

  assign drop_sum = {1'b0, drop_count} + {13'd0, drops};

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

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
  logic [SLICES-1:0][1:0][22:0]       entry;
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
  // step of one crossing are prepared for that step from registers and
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

  // Age flag and low four bits of the age against a crossing. The
  // reference comes from the port, so the age is formed from a 4-bit
  // difference and an equality of the upper bits, without a 9-bit carry.
  function automatic logic [4:0] ahead(input logic [8:0] reference, input logic [8:0] source);
    logic [4:0] low;
    logic [4:0] high_next;
    logic       near;
    low       = {1'b0, reference[3:0]} - {1'b0, source[3:0]};
    high_next = source[8:4] + 5'd1;
    near      = low[4] ? reference[8:4] == high_next : reference[8:4] == source[8:4];
    return {!near || low[3:0] > 4'(AGE_LIMIT), low[3:0]};
  endfunction

  logic [SLICES-1:0]      drop_head;
  logic [SLICES-1:0]      drop_next;
  logic [SLICES-1:0][3:0] drop_run;

  for (genvar k = 0; k < SLICES; k++) begin : g_fifo
    logic [DEPTH-1:0][22:0] slot;
    logic [2:0]             first;
    logic [3:0]             owed;
    logic                   held;
    logic [22:0]            hold;
    logic [22:0]            new0;
    logic [22:0]            new1;

    assign new0 = stub_data[k][22:0];
    assign new1 = stub_data[k][45:23];

    // Position n stands in slot first + n. When the second entry leaves
    // alone, the head moves to the hold register and the read pointer
    // steps over the slot that it leaves, so no slot is rewritten in place.
    assign entry[k][0] = held ? hold : slot[first];
    assign entry[k][1] = slot[first + 3'd1];

    // Head crossing group: the head and the entries of its crossing
    // directly behind it. The entries are in crossing order, so while the
    // crossing numbers rise by one the group is all that a step takes over
    // the limit, and it leaves at that edge, which costs only the read
    // pointer. A head that is over the limit already takes its group too.
    // Each slot is compared with the slot before it, so that the group is
    // found without reading the head first.
    logic [DEPTH-1:0] same_as_before;
    logic             same_as_held;
    logic [DEPTH-1:0] group;
    logic             in_group;
    logic [3:0]       group_length;
    logic [4:0]       head_ahead;
    logic             purge;

    assign same_as_held = slot[first + 3'd1][22:14] == hold[22:14];
    assign head_ahead   = ahead(crossing_next, entry[k][0][22:14]);

    always_comb begin
      for (int s = 0; s < DEPTH; s++) begin
        same_as_before[s] = slot[s][22:14] == slot[(s + DEPTH - 1) % DEPTH][22:14];
      end
      in_group     = 1'b1;
      group_length = '0;
      for (int n = 0; n < DEPTH; n++) begin
        logic member;
        member       = n == 0 || (n == 1 && held ? same_as_held : same_as_before[first + 3'(n)]);
        in_group     = in_group && 4'(n) < count[k] && member;
        group[n]     = in_group;
        group_length = group_length + 4'(in_group);
      end
    end

    assign purge = nonempty[k] && (head_old[k] || step && ahead(crossing_step, entry[k][0][22:14])[4]);

    // Removals
    logic       pick_head;
    logic       pick_next;
    logic       head_gone;
    logic       next_gone;
    logic       double;
    logic       single;
    logic       alone;
    logic       long_group;
    logic [3:0] double_length;

    assign pick_head     = pick0[2*k] || pick1[2*k];
    assign pick_next     = pick0[2*k+1] || pick1[2*k+1];
    assign long_group    = group[2];
    assign head_gone     = pick_head || purge;
    assign next_gone     = pick_next || purge && group[1];
    assign double        = head_gone && next_gone;
    assign single        = head_gone && !next_gone;
    assign alone         = !head_gone && next_gone;
    assign double_length = purge && long_group ? group_length : 4'd2;

    // Ages of the entries that can stand first or second after the edge:
    // positions 0 to 3 and the two behind a group. Positions past the
    // kept entries take the new stubs.
    function automatic logic [8:0] position(input logic [3:0] n, input logic [8:0] stored);
      return n < count[k] ? stored : n == count[k] ? new0[22:14] : new1[22:14];
    endfunction

    logic [8:0]      behind_group;
    logic [8:0]      behind_next;
    logic [8:0]      third;
    logic [8:0]      fourth;
    logic [4:0][4:0] position_ahead;

    assign behind_group = position(group_length, slot[first + group_length[2:0]][22:14]);
    assign behind_next  = position(group_length + 4'd1, slot[first + group_length[2:0] + 3'd1][22:14]);
    assign third        = position(4'd2, slot[first + 3'd2][22:14]);
    assign fourth       = position(4'd3, slot[first + 3'd3][22:14]);

    always_comb begin
      position_ahead[0] = count[k] != 4'd0 ? head_ahead : ahead(crossing_next, new0[22:14]);
      position_ahead[1] = ahead(crossing_next, position(4'd1, entry[k][1][22:14]));
      position_ahead[2] = ahead(crossing_next, third);
      position_ahead[3] = ahead(crossing_next, purge && long_group ? behind_group : third);
      position_ahead[4] = ahead(crossing_next, purge && long_group ? behind_next : fourth);
    end

    // The removals are known last, so the state after each kind of
    // removal is formed first and picked by them.
    logic [3:0] arrivals;
    logic [5:0] flags_kept;
    logic [5:0] flags_single;
    logic [5:0] flags_double;
    logic [5:0] credit_kept;
    logic [5:0] credit_single;
    logic [5:0] credit_double;

    function automatic logic [5:0] flagged(input logic [3:0] total);
      return {total > 4'd1, total != 4'd0, total};
    endfunction

    function automatic logic [5:0] returned(input logic [4:0] total);
      logic [3:0] left;
      left = total > 5'd2 ? 4'(total - 5'd2) : 4'd0;
      return {total >= 5'd2, total != 5'd0, left};
    endfunction

    assign arrivals      = 4'(stub_valid[k][0]) + 4'(stub_valid[k][1]);
    assign flags_kept    = flagged(count[k] + arrivals);
    assign flags_single  = flagged(count[k] + arrivals - 4'd1);
    assign flags_double  = flagged(count[k] + arrivals - double_length);
    assign credit_kept   = returned({1'b0, owed});
    assign credit_single = returned({1'b0, owed} + 5'd1);
    assign credit_double = returned({1'b0, owed} + {1'b0, double_length});

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[k]    <= 4'd0;
        nonempty[k] <= 1'b0;
        several[k]  <= 1'b0;
        first       <= 3'd0;
        owed        <= 4'd0;
        held        <= 1'b0;
      end else begin
        {several[k], nonempty[k], count[k]} <= double ? flags_double : (single || alone) ? flags_single : flags_kept;
        first <= double ? first + double_length[2:0] : (single || alone) ? first + 3'd1 : first;
        owed  <= double ? credit_double[3:0] : (single || alone) ? credit_single[3:0] : credit_kept[3:0];
        held  <= alone || (held && !head_gone);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stub_credit[k] <= 2'b00;
      end else begin
        stub_credit[k] <= double ? credit_double[5:4] : (single || alone) ? credit_single[5:4] : credit_kept[5:4];
      end
    end

    // Ages of the first two entries after the next edge
    always_ff @(posedge clk) begin
      if (double) begin
        {head_old[k], head_age[k]} <= position_ahead[3];
        next_age[k]                <= position_ahead[4][3:0];
      end else if (single) begin
        {head_old[k], head_age[k]} <= position_ahead[1];
        next_age[k]                <= position_ahead[2][3:0];
      end else if (alone) begin
        {head_old[k], head_age[k]} <= position_ahead[0];
        next_age[k]                <= position_ahead[2][3:0];
      end else begin
        {head_old[k], head_age[k]} <= position_ahead[0];
        next_age[k]                <= position_ahead[1][3:0];
      end
    end

    // Drops, counted a cycle later
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drop_head[k] <= 1'b0;
        drop_next[k] <= 1'b0;
        drop_run[k]  <= 4'd0;
      end else begin
        drop_head[k] <= head_gone && !pick_head;
        drop_next[k] <= purge && group[1] && !pick_next;
        drop_run[k]  <= purge && long_group ? group_length - 4'd2 : 4'd0;
      end
    end

    // Head held while the second entry leaves alone
    logic clk_hold;

    spc_clock_gate u_gate_hold (
      .clk         (clk),
      .enable      (alone),
      .test_enable (scan_en),
      .gated_clk   (clk_hold)
    );

    always_ff @(posedge clk_hold) begin
      hold <= entry[k][0];
    end

    // Slots. New stubs land behind the kept ones.
    logic [2:0] tail;
    logic [2:0] tail_next;

    assign tail      = first + count[k][2:0];
    assign tail_next = tail + 3'd1;

    for (genvar s = 0; s < DEPTH; s++) begin : g_slot
      logic        gated_clk;
      logic [22:0] value;
      logic        load0;
      logic        load1;

      assign load0 = stub_valid[k][0] && tail == 3'(s);
      assign load1 = stub_valid[k][1] && tail_next == 3'(s);

      spc_clock_gate u_gate (
        .clk         (clk),
        .enable      (load0 || load1),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= load0 ? new0 : new1;
      end

      assign slot[s] = value;
    end
  end

  // ----------------------------------------------------------------
  // Age drop counter
  // ----------------------------------------------------------------

  logic [5:0]  drops;
  logic [16:0] drop_sum;

  always_comb begin
    drops = '0;
    for (int k = 0; k < SLICES; k++) begin
      drops = drops + 6'(drop_head[k]) + 6'(drop_next[k]) + 6'(drop_run[k]);
    end
  end

  assign drop_sum = {1'b0, drop_count} + {11'd0, drops};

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

// ----------------------------------------------------------------
// spc_merge_reference.sv  Cycle model of the merger for lockstep runs
// ----------------------------------------------------------------

module spc_merge_reference (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [8:0]            crossing_now,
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
  // Removal at the edge
  // ----------------------------------------------------------------

  // The run is the head and the entry behind it when that one is of the
  // same crossing. It leaves when the head is over the limit, or when the
  // edge steps the crossing number up by one and takes the head over the
  // limit. Picked entries inside it count as issued.
  logic [SLICES-1:0][DEPTH-1:0] picked;
  logic [SLICES-1:0][DEPTH-1:0] removed;
  logic [SLICES-1:0][3:0]       run_length;
  logic [SLICES-1:0][3:0]       run_issued;
  logic [SLICES-1:0][3:0]       dropped;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      logic in_run;
      picked[k]     = '0;
      picked[k][0]  = pick0[2*k] || pick1[2*k];
      picked[k][1]  = pick0[2*k+1] || pick1[2*k+1];
      removed[k]    = '0;
      run_length[k] = '0;
      run_issued[k] = '0;
      dropped[k]    = '0;
      in_run        = expired[k] || (crossing_valid && crossing_id == crossing_now + 9'd1 &&
                                     9'(crossing_id - entry[k][0][22:14]) > 9'(AGE_LIMIT));
      for (int i = 0; i < DEPTH; i++) begin
        logic present_entry;
        present_entry  = 4'(i) < count[k];
        in_run         = in_run && present_entry && i < 2 && entry[k][i][22:14] == entry[k][0][22:14];
        removed[k][i]  = present_entry && (picked[k][i] || in_run || (i == 0 && expired[k]));
        run_length[k] += 4'(in_run);
        run_issued[k] += 4'(in_run && picked[k][i]);
        dropped[k]    += 4'(removed[k][i] && !picked[k][i]);
      end
    end
  end

  // ----------------------------------------------------------------
  // Slice FIFOs
  // ----------------------------------------------------------------

  // Kept entries close up in order, and new stubs land behind them
  logic [SLICES-1:0][DEPTH-1:0][22:0] entry_next;
  logic [SLICES-1:0][4:0]             count_next;

  always_comb begin
    entry_next = entry;
    for (int k = 0; k < SLICES; k++) begin
      int kept;
      kept = 0;
      for (int i = 0; i < DEPTH; i++) begin
        if (4'(i) < count[k] && !removed[k][i]) begin
          entry_next[k][kept] = entry[k][i];
          kept++;
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (stub_valid[k][lane] && kept < DEPTH) begin
          entry_next[k][kept] = stub_data[k][23*lane+:23];
        end
        kept += int'(stub_valid[k][lane]);
      end
      count_next[k] = 5'(kept);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        if (count_next[k] > 5'(DEPTH)) begin
          $error("merger FIFO %0d overflows, a stub was sent without a credit", k);
        end
        count[k] <= 4'(count_next[k]);
      end
      entry <= entry_next;
    end
  end

  // ----------------------------------------------------------------
  // Credits
  // ----------------------------------------------------------------

  // Every removed entry is owed one credit, and at most two go back at
  // each edge.
  logic [SLICES-1:0][4:0] owed;
  logic [SLICES-1:0][4:0] owed_total;
  logic [SLICES-1:0][1:0] returned;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      owed_total[k] = owed[k] + 5'($countones(removed[k]));
      returned[k]   = owed_total[k] > 5'd2 ? 2'd2 : 2'(owed_total[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        owed[k] <= owed_total[k] - 5'(returned[k]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stub_credit <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        stub_credit[k] <= returned[k] == 2'd2 ? 2'b11 : returned[k] == 2'd1 ? 2'b01 : 2'b00;
      end
    end
  end

  // ----------------------------------------------------------------
  // Age drop counter
  // ----------------------------------------------------------------

  // The drops of one edge are added at the next, and a clear discards
  // what would have been added with it.
  logic [5:0]  drops;
  logic [5:0]  drops_late;
  logic [16:0] drop_sum;

  assign drops    = 6'(dropped[0]) + 6'(dropped[1]) + 6'(dropped[2]) + 6'(dropped[3]);
  assign drop_sum = {1'b0, drop_count} + {11'd0, drops_late};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops_late <= '0;
    end else begin
      drops_late <= drops;
    end
  end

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

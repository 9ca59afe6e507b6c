// ----------------------------------------------------------------
// spc_stub_queue.sv  Slice stub queue with credits and bypass
// ----------------------------------------------------------------
module spc_stub_queue #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [LANES-1:0]    lane_valid,
  input  logic [LANES*14-1:0] lane_stub,
  input  logic [8:0]          lane_crossing,
  input  logic [1:0]          stub_credit,
  output logic [1:0]          stub_valid,
  output logic [45:0]         stub_data,
  output logic [2:0]          drops
);

  localparam int DEPTH = 16;

  // Every lane of a cycle carries the same crossing, which is joined
  // after the lane selection.
  logic [LANES-1:0][13:0] arriving_stub;

  assign arriving_stub = lane_stub;

  // -- Credit input -------------------------------------------------

  logic [1:0] credit_return;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 2'b00;
    end else begin
      credit_return <= stub_credit;
    end
  end

  // -- Occupancy ----------------------------------------------------

  // The stubs of a cycle follow the queued ones in one sequence. The
  // first two that have credits go to the output register, the next 16
  // are kept and the rest are dropped. A stub at sequence index n is
  // kept at entry head + n, so no entry ever moves.
  logic [3:0]              head;
  logic [4:0]              count;
  logic [3:0]              credits;
  logic [3:0]              usable;
  logic [LANES-1:0][2:0]   rank;
  logic [2:0]              arrivals;
  logic [4:0]              available;
  logic [1:0]              send_limit;
  logic [1:0]              send;
  logic [4:0]              remaining;
  logic [4:0]              next_count;
  logic [3:0]              tail;

  always_comb begin
    arrivals = 3'd0;
    for (int j = 0; j < LANES; j++) begin
      rank[j]  = arrivals;
      arrivals = arrivals + {2'd0, lane_valid[j]};
    end
  end

  // Returned credits count in the cycle after the port register takes
  // them, so a credit is spent again four edges after its stub was sent
  // and eight credits carry two stubs in every cycle.
  assign usable     = credits + {3'd0, credit_return[0]} + {3'd0, credit_return[1]};
  assign available  = count + {2'd0, arrivals};
  assign send_limit = (usable >= 4'd2) ? 2'd2 : usable[1:0];
  assign send       = (available < {3'd0, send_limit}) ? available[1:0] : send_limit;
  assign remaining  = available - {3'd0, send};
  assign next_count = (remaining > 5'(DEPTH)) ? 5'(DEPTH) : remaining;
  assign drops      = 3'(remaining - next_count);
  assign tail       = head + count[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head    <= 4'd0;
      count   <= 5'd0;
      credits <= 4'd8;
    end else begin
      head    <= head + {2'd0, send};
      count   <= next_count;
      credits <= usable - {2'd0, send};
    end
  end

  // -- Entry writes -------------------------------------------------

  logic [LANES-1:0]       keep;
  logic [LANES-1:0][3:0]  target;
  logic [DEPTH-1:0]       entry_load;
  logic [DEPTH-1:0][22:0] entry_next;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      keep[j]   = lane_valid[j] && count + 5'(rank[j]) >= 5'(send) && count + 5'(rank[j]) < 5'(send) + 5'(DEPTH);
      target[j] = tail + 4'(rank[j]);
    end
  end

  always_comb begin
    entry_load = '0;
    entry_next = '0;
    for (int e = 0; e < DEPTH; e++) begin
      entry_next[e][22:14] = lane_crossing;
      for (int j = 0; j < LANES; j++) begin
        entry_load[e]       = entry_load[e] | (keep[j] && target[j] == 4'(e));
        entry_next[e][13:0] = entry_next[e][13:0] | ({14{keep[j] && target[j] == 4'(e)}} & arriving_stub[j]);
      end
    end
  end

  // -- Entries ------------------------------------------------------

  wire [DEPTH-1:0][22:0] entry;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [22:0] data;

    spc_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= entry_next[e];
    end

    assign entry[e] = data;
  end

  // -- Output register ----------------------------------------------

  logic [22:0] first_arriving;
  logic [22:0] second_arriving;
  logic [22:0] lane0_next;
  logic [22:0] lane1_next;
  logic        output_clk;

  always_comb begin
    first_arriving  = {lane_crossing, 14'd0};
    second_arriving = {lane_crossing, 14'd0};
    for (int j = 0; j < LANES; j++) begin
      first_arriving[13:0]  = first_arriving[13:0] | ({14{lane_valid[j] && rank[j] == 3'd0}} & arriving_stub[j]);
      second_arriving[13:0] = second_arriving[13:0] | ({14{lane_valid[j] && rank[j] == 3'd1}} & arriving_stub[j]);
    end
  end

  assign lane0_next = (count != 5'd0) ? entry[head] : first_arriving;
  assign lane1_next = (count >= 5'd2) ? entry[head + 4'd1] : (count == 5'd1) ? first_arriving : second_arriving;

  spc_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (send != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    stub_data <= {lane1_next, lane0_next};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stub_valid <= 2'b00;
    end else begin
      stub_valid <= {send == 2'd2, send != 2'd0};
    end
  end

endmodule

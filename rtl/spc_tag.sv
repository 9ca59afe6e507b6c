// ----------------------------------------------------------------
// spc_tag.sv  Bend code, nearest timing hit and time correction
// ----------------------------------------------------------------

module spc_tag (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [1:0]            lane_valid,
  input  logic [1:0][1:0]       lane_slice,
  input  logic [1:0][22:0]      lane_stub,

  input  logic                  hit_write,
  input  logic [8:0]            hit_write_addr,
  input  logic                  hit_written,
  input  logic                  hit_started,
  input  logic                  hit_covered,
  input  logic [8:0]            hit_first,
  input  logic [8:0]            hit_last,
  input  logic [8:0]            hit_oldest,
  input  logic                  hit_oldest_wrap,
  input  logic                  hit_first_wrap,

  input  logic                  table_access,
  input  logic                  table_offset,
  input  logic                  table_write,
  input  logic [9:0]            table_addr,
  input  logic [31:0]           table_wdata,
  output logic                  bend_done,
  output logic                  offset_done,

  output logic                  hit_sel0,
  output logic                  hit_write0,
  output logic [8:0]            hit_addr0,
  input  logic [3:0][31:0]      hit_rdata0,
  output logic                  hit_sel1,
  output logic [8:0]            hit_addr1,
  input  logic [3:0][31:0]      hit_rdata1,

  output logic                  bend_sel0,
  output logic                  bend_write0,
  output logic [9:0]            bend_addr0,
  output logic [7:0]            bend_wdata0,
  input  logic [7:0]            bend_rdata0,
  output logic                  bend_sel1,
  output logic [9:0]            bend_addr1,
  input  logic [7:0]            bend_rdata1,

  output logic                  offset_sel0,
  output logic                  offset_write0,
  output logic [7:0]            offset_addr0,
  output logic [31:0]           offset_wdata0,
  input  logic [31:0]           offset_rdata0,
  output logic                  offset_sel1,
  output logic [7:0]            offset_addr1,
  input  logic [31:0]           offset_rdata1,

  output logic [1:0]            stub_valid,
  output logic [63:0]           stub_data,

  input  logic                  clear_collisions,
  output logic [15:0]           collision_count
);

  // ----------------------------------------------------------------
  // Selection register
  // ----------------------------------------------------------------

  // The merger's selection is registered here and drives the macro pins,
  // because the selection logic leaves no time for the route to the outer
  // hit buffers. A hit write requested in this cycle is sampled by the
  // buffers at the same edge as the reads selected beside it.
  logic            bend_access;
  logic            offset_access;
  logic [1:0]      s0_valid;
  logic            s0_port0;
  logic [1:0][1:0] s0_slice;
  logic [1:0][8:0] s0_position;
  logic [4:0]      s0_bend;
  logic [1:0][8:0] s0_crossing;
  logic            mark_bend0;
  logic            mark_offset0;

  assign bend_access   = table_access && !table_offset;
  assign offset_access = table_access && table_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid     <= 2'b00;
      mark_bend0   <= 1'b0;
      mark_offset0 <= 1'b0;
      hit_sel0     <= 1'b0;
      hit_write0   <= 1'b0;
      bend_sel0    <= 1'b0;
      bend_write0  <= 1'b0;
    end else begin
      s0_valid     <= lane_valid;
      mark_bend0   <= bend_access;
      mark_offset0 <= offset_access;
      hit_sel0     <= hit_write || lane_valid[1];
      hit_write0   <= hit_write;
      bend_sel0    <= lane_valid[1] || bend_access;
      bend_write0  <= bend_access && table_write;
    end
  end

  always_ff @(posedge clk) begin
    s0_port0   <= !hit_write;
    hit_addr0  <= hit_write ? hit_write_addr : lane_stub[1][22:14];
    bend_addr0 <= bend_access ? table_addr : {lane_slice[1], lane_stub[1][13:11], lane_stub[1][4:0]};
    s0_bend    <= lane_stub[0][4:0];
    for (int lane = 0; lane < 2; lane++) begin
      s0_slice[lane]    <= lane_slice[lane];
      s0_position[lane] <= lane_stub[lane][13:5];
      s0_crossing[lane] <= lane_stub[lane][22:14];
    end
  end

  // Lane 0 always reads port 1, lane 1 reads port 0 unless it is written
  assign hit_sel1    = s0_valid[0];
  assign hit_addr1   = s0_crossing[0];
  assign bend_sel1   = s0_valid[0];
  assign bend_addr1  = {s0_slice[0], s0_position[0][8:6], s0_bend};
  assign bend_wdata0 = table_wdata[7:0];

  // Freshness of the word that the buffers read at the next edge, and a
  // write of the same word at that edge. The crossing is placed against
  // the bounds of the fresh window, which may wrap past 511. The compares
  // are written bit by bit, because an arithmetic compare is built as a
  // ripple chain that is too slow at the cold corner.
  function automatic logic at_least(input logic [8:0] left, input logic [8:0] right);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 9; i++) begin
      result = (left[i] && !right[i]) || (left[i] == right[i] && result);
    end
    return result;
  endfunction

  logic [1:0] hit_ok;
  logic [1:0] collision;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic after_oldest;
      logic after_first;
      logic before_last;
      logic recent;
      logic written_since;
      logic fresh;
      after_oldest    = at_least(s0_crossing[lane], hit_oldest);
      after_first     = at_least(s0_crossing[lane], hit_first);
      before_last     = at_least(hit_last, s0_crossing[lane]);
      recent          = hit_oldest_wrap ? after_oldest || before_last : after_oldest && before_last;
      written_since   = hit_first_wrap ? after_first || before_last : after_first && before_last;
      fresh           = hit_started && recent && (hit_covered || written_since);
      collision[lane] = hit_written && s0_crossing[lane] == hit_last;
      hit_ok[lane]    = fresh && !collision[lane];
    end
  end

  // ----------------------------------------------------------------
  // Read stage
  // ----------------------------------------------------------------

  logic [1:0]      s1_valid;
  logic            s1_port0;
  logic [1:0][1:0] s1_slice;
  logic [1:0][8:0] s1_position;
  logic [1:0][3:0] s1_tag;
  logic [1:0]      s1_hit_ok;
  logic [1:0]      s1_collision;
  logic            mark_bend1;
  logic            mark_offset1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid     <= 2'b00;
      mark_bend1   <= 1'b0;
      mark_offset1 <= 1'b0;
    end else begin
      s1_valid     <= s0_valid;
      mark_bend1   <= mark_bend0;
      mark_offset1 <= mark_offset0;
    end
  end

  always_ff @(posedge clk) begin
    s1_port0     <= s0_port0;
    s1_hit_ok    <= hit_ok;
    s1_collision <= collision;
    for (int lane = 0; lane < 2; lane++) begin
      s1_slice[lane]    <= s0_slice[lane];
      s1_position[lane] <= s0_position[lane];
      s1_tag[lane]      <= s0_crossing[lane][3:0];
    end
  end

  assign bend_done = mark_bend1;

  // Words of the own zone and of the adjacent zone, valid bits masked
  logic [1:0][31:0] own_word;
  logic [1:0][31:0] adjacent_word;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [3:0][31:0] words;
      logic             upper;
      logic             exists;
      logic [1:0]       adjacent;
      words    = (lane == 1 && s1_port0) ? hit_rdata0 : hit_rdata1;
      upper    = s1_position[lane][8];
      exists   = upper ? s1_slice[lane] != 2'd3 : s1_slice[lane] != 2'd0;
      adjacent = upper ? s1_slice[lane] + 2'd1 : s1_slice[lane] - 2'd1;
      own_word[lane]          = words[s1_slice[lane]];
      adjacent_word[lane]     = words[adjacent];
      own_word[lane][15]      = own_word[lane][15] && s1_hit_ok[lane];
      own_word[lane][31]      = own_word[lane][31] && s1_hit_ok[lane];
      adjacent_word[lane][15] = adjacent_word[lane][15] && s1_hit_ok[lane] && exists;
      adjacent_word[lane][31] = adjacent_word[lane][31] && s1_hit_ok[lane] && exists;
    end
  end

  logic [1:0]       s2_valid;
  logic [1:0][10:0] s2_module;
  logic [1:0][3:0]  s2_tag;
  logic [1:0][7:0]  s2_bend;
  logic [1:0][31:0] s2_own;
  logic [1:0][31:0] s2_adjacent;
  logic             mark_offset2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid     <= 2'b00;
      mark_offset2 <= 1'b0;
    end else begin
      s2_valid     <= s1_valid;
      mark_offset2 <= mark_offset1;
    end
  end

  always_ff @(posedge clk) begin
    s2_bend[0] <= bend_rdata1;
    s2_bend[1] <= bend_rdata0;
    for (int lane = 0; lane < 2; lane++) begin
      s2_module[lane]   <= {s1_slice[lane], s1_position[lane]};
      s2_tag[lane]      <= s1_tag[lane];
      s2_own[lane]      <= own_word[lane];
      s2_adjacent[lane] <= adjacent_word[lane];
    end
  end

  // ----------------------------------------------------------------
  // Nearest hit
  // ----------------------------------------------------------------

  // Own and adjacent slots are compared in pairs, then the two winners.
  // No distance is formed. For a stub channel s, hit channel b is nearer
  // than hit channel a exactly when 2s lies beyond a + b on the side of b.
  // An adjacent hit lies 64 channels plus its offset into that zone away,
  // so it is nearer than an own hit only when the sum of the two channels
  // lies below 2s - 64 (upper half) or above 2s + 64 (lower half). Every
  // compare starts from registers, and the final one is made for all four
  // pairings beside the pair compares and picked by their results.
  logic [1:0]      found;
  logic [1:0][7:0] chosen_channel;
  logic [1:0][8:0] chosen_time;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [3:0][15:0] half;
      logic [3:0]       valid;
      logic [3:0][5:0]  channel;
      logic [5:0]       stub_channel;
      logic [1:0]       zone;
      logic [1:0]       adjacent_zone;
      logic             upper;
      logic [6:0]       twice;
      logic [6:0]       own_sum;
      logic             own_nearer;
      logic             take_slot1;
      logic             take_slot3;
      logic [3:2][1:0]  nearer;
      logic             adjacent_nearer;
      logic             own_found;
      logic             adjacent_found;
      logic             take_adjacent;

      half          = {s2_adjacent[lane], s2_own[lane]};
      stub_channel  = s2_module[lane][8:3];
      zone          = s2_module[lane][10:9];
      upper         = s2_module[lane][8];
      adjacent_zone = upper ? zone + 2'd1 : zone - 2'd1;
      twice         = {stub_channel, 1'b0};

      for (int h = 0; h < 4; h++) begin
        valid[h]   = half[h][15];
        channel[h] = half[h][14:9];
      end

      // Pair winners
      own_sum    = {1'b0, channel[0]} + {1'b0, channel[1]};
      own_nearer = (channel[1] < channel[0] && twice < own_sum) ||
                   (channel[1] > channel[0] && twice > own_sum);
      take_slot1 = valid[1] && (!valid[0] || own_nearer);
      if (upper) begin
        take_slot3 = valid[3] && (!valid[2] || channel[3] < channel[2]);
      end else begin
        take_slot3 = valid[3] && (!valid[2] || channel[3] > channel[2]);
      end

      // Adjacent against own, every pairing
      for (int a = 2; a < 4; a++) begin
        for (int o = 0; o < 2; o++) begin
          logic [6:0] pair_sum;
          pair_sum = {1'b0, channel[a]} + {1'b0, channel[o]};
          if (upper) begin
            nearer[a][o] = pair_sum < {1'b0, stub_channel[4:0], 1'b0};
          end else begin
            nearer[a][o] = pair_sum > {1'b1, stub_channel[4:0], 1'b0};
          end
        end
      end
      adjacent_nearer = nearer[take_slot3 ? 3 : 2][take_slot1 ? 1 : 0];

      own_found      = valid[0] || valid[1];
      adjacent_found = valid[2] || valid[3];
      take_adjacent  = adjacent_found && (!own_found || adjacent_nearer);

      // Chosen hit
      found[lane] = own_found || adjacent_found;
      if (take_adjacent) begin
        chosen_channel[lane] = {adjacent_zone, take_slot3 ? channel[3] : channel[2]};
        chosen_time[lane]    = take_slot3 ? half[3][8:0] : half[2][8:0];
      end else begin
        chosen_channel[lane] = {zone, take_slot1 ? channel[1] : channel[0]};
        chosen_time[lane]    = take_slot1 ? half[1][8:0] : half[0][8:0];
      end
    end
  end

  assign offset_sel1   = s2_valid[0] && found[0];
  assign offset_addr1  = chosen_channel[0];
  assign offset_sel0   = (s2_valid[1] && found[1]) || mark_offset2;
  assign offset_write0 = mark_offset2 && table_write;
  assign offset_addr0  = mark_offset2 ? table_addr[7:0] : chosen_channel[1];
  assign offset_wdata0 = table_wdata;

  // ----------------------------------------------------------------
  // Offset read and time correction
  // ----------------------------------------------------------------

  logic [1:0]       s3_valid;
  logic [1:0]       s3_found;
  logic [1:0][8:0]  s3_time;
  logic [1:0][22:0] s3_stub;
  logic             mark_offset3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid     <= 2'b00;
      mark_offset3 <= 1'b0;
    end else begin
      s3_valid     <= s2_valid;
      mark_offset3 <= mark_offset2;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      s3_found[lane] <= found[lane];
      s3_time[lane]  <= chosen_time[lane];
      s3_stub[lane]  <= {s2_tag[lane], s2_module[lane], s2_bend[lane]};
    end
  end

  assign offset_done = mark_offset3;

  logic [1:0]       s4_valid;
  logic [1:0]       s4_found;
  logic [1:0][8:0]  s4_time;
  logic [1:0][9:0]  s4_offset;
  logic [1:0][22:0] s4_stub;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 2'b00;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_offset[0] <= offset_rdata1[9:0];
    s4_offset[1] <= offset_rdata0[9:0];
    for (int lane = 0; lane < 2; lane++) begin
      s4_found[lane] <= s3_found[lane];
      s4_time[lane]  <= s3_time[lane];
      s4_stub[lane]  <= s3_stub[lane];
    end
  end

  logic [1:0][31:0] tagged_stub;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [10:0] corrected;
      logic        time_valid;
      corrected    = {2'b00, s4_time[lane]} + {{1{s4_offset[lane][9]}}, s4_offset[lane]};
      time_valid   = s4_found[lane] && corrected[10:8] == 3'b000;
      tagged_stub[lane] = {s4_stub[lane], time_valid, time_valid ? corrected[7:0] : 8'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stub_valid <= 2'b00;
    end else begin
      stub_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    stub_data <= tagged_stub;
  end

  // ----------------------------------------------------------------
  // Collision counter
  // ----------------------------------------------------------------

  logic [1:0]  collided;
  logic [16:0] collision_sum;

  assign collided      = s1_valid & s1_collision;
  assign collision_sum = {1'b0, collision_count} + {15'd0, collided[0]} + {15'd0, collided[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collision_count <= 16'd0;
    end else if (clear_collisions) begin
      collision_count <= 16'd0;
    end else begin
      collision_count <= collision_sum[16] ? 16'hFFFF : collision_sum[15:0];
    end
  end

endmodule

// =============================================================================
// spc_tb.sv
// Self-checking top-level testbench of the correlator
// =============================================================================

module spc_tb;

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------

  string       test_name    = "workload";
  real         period_ns    = 12.475;
  real         sc_period_ns = 100.0;
  int unsigned seed         = 1;
  longint      watchdog_cycles = 40000;

  localparam int     RETIRE_MARGIN   = 14;
  localparam int     HIT_LAG         = 10;
  localparam int     CFG_TIMEOUT     = 100;
  localparam int     LATENCY_LIMIT   = 16;
  localparam longint NEVER           = 64'h1000_0000_0000;

  // ---------------------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------------------

  logic         clk = 0;
  logic         sc_clk = 0;
  logic         rst_n = 0;
  logic         sc_rst_n = 0;
  logic [3:0]   clu_valid = '0;
  logic [143:0] clu_data [4];
  logic         bx_valid = 0;
  logic [8:0]   bx_id = '0;
  logic         thit_valid = 0;
  logic [127:0] thit_data = '0;
  logic [1:0]   stub_valid;
  logic [63:0]  stub_data;
  logic         cfg_req = 0;
  logic         cfg_we = 0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  initial for (int s = 0; s < 4; s++) clu_data[s] = '0;

  // The design description's runs build the default lane count. SPC_LANES
  // is set only by the run at another lane count, for the whole design.
`ifdef SPC_LANES
  localparam int DUT_LANES = `SPC_LANES;
`else
  localparam int DUT_LANES = 6;
`endif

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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Reporting and arithmetic
  // ---------------------------------------------------------------------------

  longint      cycle = 0;
  int          errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic int sext5(logic [4:0] value);
    return value[4] ? int'(value) - 32 : int'(value);
  endfunction

  function automatic int sext10(logic [9:0] value);
    return value[9] ? int'(value) - 1024 : int'(value);
  endfunction

  function automatic int iabs(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int saturate(int value);
    return value > 65535 ? 65535 : value;
  endfunction

  // ---------------------------------------------------------------------------
  // Data containers
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0] slice;
    logic [3:0] index;
    logic [8:0] pos;
    logic [4:0] bend;
  } raw_t;

  typedef struct packed {
    logic       any;
    logic [8:0] first;
    logic [8:0] last;
    logic [9:0] advance;
  } hit_state_t;

  typedef struct packed {
    longint       cyc;
    logic [1:0]   kind;
    logic [8:0]   crossing;
    logic [127:0] words;
  } hit_event_t;

  localparam logic [1:0] EV_TRANSFER  = 2'd0;
  localparam logic [1:0] EV_RESET     = 2'd1;
  localparam logic [1:0] EV_UNCERTAIN = 2'd2;

  class WindowSet;
    logic [12:0] win [4][8];
    logic [2:0]  cut [4];

    function void defaults();
      for (int s = 0; s < 4; s++) begin
        for (int r = 0; r < 8; r++) win[s][r] = 13'h0718;
        cut[s] = 3'd4;
      end
    endfunction

    function void copy_from(WindowSet other);
      for (int s = 0; s < 4; s++) begin
        for (int r = 0; r < 8; r++) win[s][r] = other.win[s][r];
        cut[s] = other.cut[s];
      end
    endfunction

    function void write(int address, logic [31:0] data);
      if ((address & 31) < 8) win[address >> 5][address & 31] = data[12:0] & 13'h1F1F;
      else cut[address >> 5] = data[2:0];
    endfunction

    function logic [31:0] read(int address);
      if ((address & 31) < 8) return {19'h0, win[address >> 5][address & 31]};
      return {29'h0, cut[address >> 5]};
    endfunction
  endclass

  class Crossing;
    int           seq;
    int           bx;
    longint       t0;
    logic [143:0] d0 [4];
    logic [143:0] d1 [4];
    bit           v0 [4];
    bit           v1 [4];
    int           nalt;
    raw_t         stubs0 [$];
    raw_t         stubs1 [$];
    bit           used0 [$];
    bit           used1 [$];
    bit           viable [2];
    bit           optional;
    bit           must_leave;
    bit           keep_all;
    int           unpaired [4];
    longint       last_out;
    int           seed_latency [4][12];

    function new();
      for (int s = 0; s < 4; s++) begin
        d0[s] = '0;
        d1[s] = '0;
        v0[s] = 1;
        v1[s] = 1;
        unpaired[s] = 0;
        for (int i = 0; i < 12; i++) seed_latency[s][i] = 0;
      end
      nalt = 1;
      viable[0] = 1;
      viable[1] = 1;
      optional = 0;
      must_leave = 0;
      keep_all = 0;
      last_out = 0;
    endfunction

    function void set_corr(int s, int i, int pos, int width);
      d0[s][12*i +: 12] = {width[2:0], pos[8:0]};
    endfunction

    function void set_seed(int s, int i, int pos, int width);
      d1[s][12*i +: 12] = {width[2:0], pos[8:0]};
    endfunction

    function logic [11:0] corr(int s, int i);
      return v0[s] ? d0[s][12*i +: 12] : 12'h0;
    endfunction

    function logic [11:0] seed_word(int s, int i);
      return v1[s] ? d1[s][12*i +: 12] : 12'h0;
    endfunction
  endclass

  // Stimulus generators, as class methods so that every call shares one
  // compiled body. Neither the wake order of processes in one time step nor
  // the order in which arguments and operands are evaluated is fixed, so
  // every process that draws beside another has its own generator, and no
  // argument list or operator holds two draws. The profile is shared.
  class Stimulus;
    static int   lanes = 6;
    static int   home_region [4] = '{0, 1, 2, 3};
    static int   hit_channel [4][2] = '{'{0, 63}, '{0, 63}, '{0, 63}, '{0, 63}};
    int unsigned state = 32'h2545F491;

    function void reseed(int unsigned seed, int unsigned stream);
      state = 32'h2545F491 ^ (seed * 32'h9E3779B9) ^ (stream * 32'h85EBCA6B);
      if (state == 0) state = 1;
    endfunction

    function int unsigned word();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int pick(int low, int high);
      return low + int'(word() % unsigned'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return pick(0, 99) < percent;
    endfunction

    // Seeds mostly sit in each slice's home region with a partner at a bend of
    // -1, 0 or 1, so the bend words written by setup_profile cover them.
    function Crossing random_crossing(int seeds_max, int match_percent);
      Crossing x = new();
      for (int s = 0; s < 4; s++) begin
        int nc = pick(1, 8);
        int ns = pick(0, seeds_max);
        int used = 0;
        for (int i = 0; i < 12; i++) begin
          x.set_corr(s, i, pick(0, 511), 0);
          x.set_seed(s, i, pick(0, 511), 0);
        end
        for (int i = 0; i < nc; i++) begin
          int pos = pick(0, 511);
          int width = chance(6) ? 0 : pick(1, 7);
          x.set_corr(s, used++, pos, width);
        end
        for (int i = 0; i < ns; i++) begin
          int base = chance(85) ? home_region[s] * 64 : pick(0, 7) * 64;
          int pos = base + pick(0, 63);
          int width = chance(6) ? 0 : (chance(8) ? pick(5, 7) : pick(1, 4));
          int slot = ns <= 2 * lanes ? i : pick(0, 11);
          x.set_seed(s, slot, pos, width);
          if (chance(match_percent) && used < 12) begin
            int p = pos + pick(-1, 1);
            if (p >= 0 && p <= 511) x.set_corr(s, used++, p, pick(1, 7));
          end
        end
        x.v0[s] = !chance(2);
        x.v1[s] = !chance(2);
      end
      return x;
    endfunction

    function logic [127:0] hit_beat(int crossing, int beat, int valid_percent);
      logic [127:0] data = '0;
      for (int k = 0; k < 4; k++) begin
        int zone = beat * 2 + k / 2;
        bit valid = chance(valid_percent);
        int channel = hit_channel[zone][pick(0, 1)];
        logic [4:0] reserved = 5'(word());
        logic [8:0] raw_time = 9'(pick(0, 300));
        data[32*k +: 32] = {valid, 9'(crossing), 2'(zone), 6'(channel), reserved, raw_time};
      end
      return data;
    endfunction

    // Four seeds, each with a partner at its own position, in the given slots.
    function Crossing lone_stubs(int slice_of [4], int seed_of [4], int count);
      Crossing x = new();
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 12; i++) begin
          x.set_corr(s, i, 0, 0);
          x.set_seed(s, i, 0, 0);
        end
      end
      for (int k = 0; k < count; k++) begin
        int pos = home_region[slice_of[k]] * 64 + 16 * k + pick(0, 7);
        x.set_seed(slice_of[k], seed_of[k], pos, 1);
        x.set_corr(slice_of[k], k, pos, 2);
      end
      return x;
    endfunction

    // Four seeds of group B in slice s, each at a live edge and paired with
    // one of two words that the neighbour sends across it. The slice holds
    // no correlation cluster of its own.
    function Crossing edge_stubs(int s);
      Crossing x = new();
      int left_count = s == 3 ? 4 : (s == 0 ? 0 : 2);
      for (int t = 0; t < 4; t++) begin
        for (int i = 0; i < 12; i++) begin
          x.set_corr(t, i, 0, 0);
          x.set_seed(t, i, 0, 0);
        end
      end
      if (s > 0) begin
        x.set_corr(s - 1, 0, 511, 2);
        x.set_corr(s - 1, 1, 509, 2);
      end
      if (s < 3) begin
        x.set_corr(s + 1, 0, 0, 2);
        x.set_corr(s + 1, 1, 2, 2);
      end
      for (int k = 0; k < 4; k++) begin
        int pos = k < left_count ? 2 * k : 511 - 2 * (k - left_count);
        x.set_seed(s, lanes + k, pos, 1);
      end
      return x;
    endfunction

    function Crossing full_slices(int first_slice, int last_slice);
      Crossing x = new();
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 12; i++) begin
          int pos = home_region[s] * 64 + 5 * i + pick(0, 2);
          x.set_seed(s, i, pos, s >= first_slice && s <= last_slice ? 1 : 0);
          x.set_corr(s, i, pos + pick(-1, 1), s >= first_slice && s <= last_slice ? 1 : 0);
        end
      end
      return x;
    endfunction

    // Exactly count stubs, spread over slices and seed groups in turn.
    function Crossing exact_crossing(int count, int turn);
      Crossing x = new();
      int      slot [4];
      for (int s = 0; s < 4; s++) begin
        slot[s] = 0;
        for (int i = 0; i < 12; i++) begin
          x.set_corr(s, i, pick(0, 511), 0);
          x.set_seed(s, i, pick(0, 511), 0);
        end
      end
      for (int k = 0; k < count; k++) begin
        int s = (k + turn) % 4;
        int i = (k + turn) % 2 == 0 ? slot[s] : lanes + slot[s];
        int pos = home_region[s] * 64 + 12 * slot[s] + pick(0, 3);
        x.set_seed(s, i, pos, 1);
        x.set_corr(s, slot[s], pos + pick(-1, 1), 1);
        slot[s]++;
      end
      return x;
    endfunction

    // Four stubs of slice 1 in region 2 with raw bend 3, all reading bend word
    // 0x143, and one hit of zone 1 channel 20 so that they all read offset
    // word 0x54.
    function Crossing collide_crossing();
      Crossing x = new();
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 12; i++) begin
          x.set_corr(s, i, pick(300, 511), 0);
          x.set_seed(s, i, pick(300, 511), 0);
        end
      end
      for (int k = 0; k < 4; k++) begin
        int pos = 128 + 14 * k + pick(0, 3);
        x.set_seed(1, k < 2 ? k : lanes + k - 2, pos, 1);
        x.set_corr(1, k, pos + 3, 1);
      end
      return x;
    endfunction

    // Correlation clusters crowd both slice edges, so the four words sent
    // to each neighbour change with every crossing. The spread at each edge
    // is drawn per slice and crossing, and some crossings pack four
    // clusters into the outermost few half-strips.
    function int edge_position(int spread_low, int spread_high, int percent_middle);
      if (chance(percent_middle)) return pick(0, 511);
      return chance(50) ? pick(0, spread_low) : 511 - pick(0, spread_high);
    endfunction

    function Crossing edge_crossing();
      Crossing x = new();
      for (int s = 0; s < 4; s++) begin
        int paired = 2 * lanes > 12 ? 12 : 2 * lanes;
        int corr_count = pick(4, 12);
        int seed_count = pick(1, paired);
        int corr_low = pick(3, 23);
        int corr_high = pick(3, 23);
        int seed_low = pick(1, 15);
        int seed_high = pick(1, 15);
        for (int i = 0; i < 12; i++) begin
          x.set_corr(s, i, pick(0, 511), 0);
          x.set_seed(s, i, pick(0, 511), 0);
        end
        for (int i = 0; i < corr_count; i++) begin
          int index = pick(0, 11);
          int pos = edge_position(corr_low, corr_high, 15);
          int width = pick(1, 7);
          x.set_corr(s, index, pos, width);
        end
        for (int i = 0; i < seed_count; i++) begin
          int index = pick(0, paired - 1);
          int pos = edge_position(seed_low, seed_high, 10);
          int width = pick(1, 6);
          x.set_seed(s, index, pos, width);
        end
        x.v0[s] = !chance(3);
        x.v1[s] = !chance(3);
      end
      return x;
    endfunction

    // Seeds at every position of one edge region look through a one-bend
    // window, so each stub shows one word from the neighbour or an own
    // cluster at that bend, and a word that should not cross shows too.
    function Crossing probe_crossing(bit left_probe [4]);
      Crossing x = new();
      for (int s = 0; s < 4; s++) begin
        int paired = 2 * lanes > 12 ? 12 : 2 * lanes;
        int order [12];
        int high_count = pick(3, 9);
        int low_count = pick(3, 9);
        int high_spread = pick(3, 15);
        int low_spread = pick(3, 15);
        for (int i = 0; i < 12; i++) begin
          x.set_corr(s, i, pick(0, 511), 0);
          x.set_seed(s, i, pick(0, 511), 0);
          order[i] = i;
        end
        for (int i = 11; i > 0; i--) begin
          int k = pick(0, i);
          int t = order[i];
          order[i] = order[k];
          order[k] = t;
        end
        for (int i = 0; i < 12; i++) begin
          int pos;
          if (i < high_count) pos = 511 - pick(0, high_spread);
          else if (i < high_count + low_count) pos = pick(0, low_spread);
          else if (chance(50)) pos = pick(64, 447);
          else continue;
          x.set_corr(s, order[i], pos, pick(1, 7));
        end
        for (int i = 11; i > 0; i--) begin
          int k = pick(0, i);
          int t = order[i];
          order[i] = order[k];
          order[k] = t;
        end
        for (int i = 0; i < 12; i++) begin
          if (order[i] < paired) x.set_seed(s, order[i], left_probe[s] ? i : 500 + i, 1);
        end
      end
      return x;
    endfunction

    // Windows that reach past the own clusters into one neighbour, or
    // anything at all.
    function logic [31:0] edge_window();
      int kind = pick(0, 6);
      int low;
      int high;
      if (kind < 2) begin
        low = pick(-16, -8);
        high = pick(-12, -1);
      end else if (kind < 4) begin
        low = pick(1, 10);
        high = pick(low, 15);
      end else if (kind < 6) begin
        low = pick(-16, 15);
        high = low + pick(0, 3);
        if (high > 15) high = 15;
      end else begin
        low = pick(-16, 15);
        high = pick(-16, 15);
      end
      return {19'h0, 5'(high), 3'h0, 5'(low)};
    endfunction

    // Up to six seeds of one group in the home region, each with two
    // partners whose search keys are neighbours in the zigzag order (+m
    // against -(m+1), or -m against +m). Crossing n picks the group, the
    // word layout, the lane that gets each word pair, the order within
    // the pair and the kind of pair. Over 144 crossings every compare
    // between own words in the first six lanes sees both kinds in both
    // orders.
    function Crossing tie_crossing(int n);
      Crossing x = new();
      int layout [3][12] = '{'{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11},
                             '{0, 2, 1, 3, 4, 6, 5, 7, 8, 10, 9, 11},
                             '{0, 4, 1, 5, 2, 8, 3, 9, 6, 10, 7, 11}};
      int group = n % 2;
      int shape = (n / 2) % 3;
      int turn = (n / 6) % 6;
      bit swap = (n / 36) % 2 == 1;
      bit equal = (n / 72) % 2 == 1;
      int seeds = lanes < 6 ? lanes : 6;
      if (group * lanes + seeds > 12) seeds = 12 - group * lanes;
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 12; i++) begin
          x.set_corr(s, i, pick(0, 511), 0);
          x.set_seed(s, i, pick(0, 511), 0);
        end
        for (int k = 0; k < seeds; k++) begin
          int pair = (k + turn) % 6;
          int pos = home_region[s] * 64 + 5 + 10 * k;
          int m = equal ? pick(1, 4) : pick(0, 3);
          int negative = equal ? -m : -(m + 1);
          int first = swap ? m : negative;
          int second = swap ? negative : m;
          x.set_seed(s, group * lanes + k, pos, 1);
          x.set_corr(s, layout[shape][2 * pair], pos + first, pick(1, 7));
          x.set_corr(s, layout[shape][2 * pair + 1], pos + second, pick(1, 7));
        end
      end
      return x;
    endfunction

    // Four valid words near each slice edge and four empty words whose
    // positions lie beyond them, at indices that move with n. Every
    // exchanged word of a neighbour has its own seed behind a one-bend
    // window (+15 in region 7, -16 in region 0), so an empty word that
    // takes a rank shows as a missing stub.
    function Crossing hidden_crossing(int n);
      Crossing x = new();
      int      low [4][4];
      int      high [4][4];
      for (int s = 0; s < 4; s++) begin
        int order [12];
        for (int i = 0; i < 12; i++) order[i] = i;
        for (int i = 11; i > 0; i--) begin
          int k = pick(0, i);
          int t = order[i];
          order[i] = order[k];
          order[k] = t;
        end
        for (int k = 0; k < 4; k++) begin
          low[s][k] = order[k] + 1;
          high[s][k] = 510 - order[4 + k];
        end
      end
      for (int s = 0; s < 4; s++) begin
        int paired = 2 * lanes > 12 ? 12 : 2 * lanes;
        int word [12];
        int seat [12];
        int filled = 0;
        for (int i = 0; i < 12; i++) begin
          x.set_seed(s, i, pick(0, 511), 0);
          word[i] = i;
          seat[i] = i;
        end
        for (int i = 11; i > 0; i--) begin
          int k = pick(0, i);
          int t = word[i];
          word[i] = word[k];
          word[k] = t;
        end
        for (int i = paired - 1; i > 0; i--) begin
          int k = pick(0, i);
          int t = seat[i];
          seat[i] = seat[k];
          seat[k] = t;
        end
        for (int k = 0; k < 4; k++) begin
          int index = (n + 3 * k) % 12;
          x.set_corr(s, index, (k + n / 12) % 2 == 0 ? 0 : 511, 0);
        end
        for (int i = 0; i < 12; i++) begin
          int index = word[i];
          if ((index - n % 12 + 12) % 3 == 0) continue;
          if (filled < 4) x.set_corr(s, index, low[s][filled], pick(1, 7));
          else x.set_corr(s, index, high[s][filled - 4], pick(1, 7));
          filled++;
        end
        for (int k = 0; k < 4; k++) begin
          x.set_seed(s, seat[k], s < 3 ? low[s + 1][k] + 497 : 497 + pick(0, 14), 1);
          x.set_seed(s, seat[4 + k], s > 0 ? high[s - 1][k] - 496 : pick(0, 14), 1);
        end
      end
      return x;
    endfunction

    // The four lowest words of every slice sit at 2**b plus a small offset
    // and the four highest at 511 - 2**(12-b) less a small offset, with b
    // from 4 to 8. Bit b of a low word stuck at 0, or bit 12-b of a high
    // word stuck at 1, moves the word to the edge, where a neighbour seed
    // behind a one-bend window (+12 in region 7, -12 in region 0) shows it
    // as an extra stub. Ranks below (n / 5) mod 4 sit at the edge and give
    // real stubs. Over 240 crossings every rank of every word index meets
    // every b.
    function Crossing far_crossing(int n);
      Crossing x = new();
      int      bit_low = 4 + n % 5;
      int      bit_high = 12 - bit_low;
      int      near_ranks = (n / 5) % 4;
      int      turn = (n / 20) % 12;
      int      offset_low [4][4];
      int      offset_high [4][4];
      for (int s = 0; s < 4; s++) begin
        for (int r = 0; r < 4; r++) begin
          offset_low[s][r] = 3 * r + pick(0, 2);
          offset_high[s][r] = 3 * r + pick(0, 2);
        end
      end
      for (int s = 0; s < 4; s++) begin
        int paired = 2 * lanes > 12 ? 12 : 2 * lanes;
        int seat [12];
        for (int i = 0; i < 12; i++) begin
          x.set_corr(s, i, pick(0, 511), 0);
          x.set_seed(s, i, pick(0, 511), 0);
          seat[i] = i;
        end
        for (int i = paired - 1; i > 0; i--) begin
          int k = pick(0, i);
          int t = seat[i];
          seat[i] = seat[k];
          seat[k] = t;
        end

        // Exchanged words
        for (int r = 0; r < 4; r++) begin
          int low = r < near_ranks ? offset_low[s][r] : (1 << bit_low) + offset_low[s][r];
          int high = r < near_ranks ? 511 - offset_high[s][r] : 511 - (1 << bit_high) - offset_high[s][r];
          x.set_corr(s, (turn + 3 * r) % 12, low, pick(1, 7));
          x.set_corr(s, (turn + 3 * r + 1) % 12, high, pick(1, 7));
        end

        // Own words between them
        for (int k = 0; k < 4; k++) begin
          if (chance(50)) begin
            int pos = pick((1 << bit_low) + 12, 499 - (1 << bit_high));
            x.set_corr(s, (turn + 3 * k + 2) % 12, pos, pick(1, 7));
          end
        end

        // Edge seeds
        for (int r = 0; r < 4; r++) begin
          int right_seed = s < 3 ? 500 + offset_low[s + 1][r] : 500 + pick(0, 11);
          int left_seed = s > 0 ? 11 - offset_high[s - 1][r] : pick(0, 11);
          x.set_seed(s, seat[r], right_seed, 1);
          x.set_seed(s, seat[4 + r], left_seed, 1);
        end
      end
      return x;
    endfunction

    // count[s] stubs in slice s on randomly chosen seeds, each seed with a
    // partner at a bend of -1, 0 or 1 in the home region.
    function Crossing load_crossing(int count [4]);
      Crossing x = new();
      for (int s = 0; s < 4; s++) begin
        int order [12];
        int paired = 2 * lanes > 12 ? 12 : 2 * lanes;
        for (int i = 0; i < 12; i++) begin
          x.set_corr(s, i, pick(0, 511), 0);
          x.set_seed(s, i, pick(0, 511), 0);
          order[i] = i;
        end
        for (int i = paired - 1; i > 0; i--) begin
          int k = pick(0, i);
          int t = order[i];
          order[i] = order[k];
          order[k] = t;
        end
        for (int k = 0; k < count[s] && k < paired; k++) begin
          int pos = home_region[s] * 64 + 5 * k + pick(0, 2);
          x.set_seed(s, order[k], pos, 1);
          x.set_corr(s, k, pos + pick(-1, 1), 1);
        end
      end
      return x;
    endfunction

    // One seed in the middle of every region of every slice, with one
    // partner at a bend from -16 to 15. No other word is within reach, so
    // the region's window alone decides the stub.
    function Crossing region_crossing();
      Crossing x = new();
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 12; i++) begin
          x.set_corr(s, i, pick(0, 511), 0);
          x.set_seed(s, i, pick(0, 511), 0);
        end
        for (int r = 0; r < 8; r++) begin
          int pos = 64 * r + pick(24, 39);
          int bend = pick(-16, 15);
          x.set_seed(s, r, pos, pick(1, 7));
          x.set_corr(s, r, pos + bend, pick(1, 7));
        end
      end
      return x;
    endfunction

    // A slice with any bit of seeded[s] set gets 12 correlation clusters of
    // width 1 at 20 + 40i plus 0 to 30, and seed i of width 1 within 3
    // half-strips of cluster i for every set bit i. No other candidate
    // comes within 7 half-strips of a seed, so every seed pairs with its
    // own cluster. The other slices carry empty words.
    function Crossing near_crossing(logic [11:0] seeded [4]);
      Crossing x = new();
      for (int s = 0; s < 4; s++) begin
        if (seeded[s] == 12'h0) continue;
        for (int i = 0; i < 12; i++) begin
          int pos = 20 + 40 * i + pick(0, 30);
          int offset = pick(-3, 3);
          x.set_corr(s, i, pos, 1);
          if (seeded[s][i]) x.set_seed(s, i, pos + offset, 1);
        end
      end
      return x;
    endfunction

    // Mask of count distinct seed indices from first to last
    function logic [11:0] seed_mask(int first, int last, int count);
      logic [11:0] mask = '0;
      for (int k = 0; k < count; k++) begin
        int index;
        do index = pick(first, last); while (mask[index]);
        mask[index] = 1'b1;
      end
      return mask;
    endfunction

    // One seed of width 1 at the given index in slice s, 1 half-strip from
    // the only correlation cluster of the crossing
    function Crossing lone_seed(int s, int index);
      Crossing x = new();
      int pos = home_region[s] * 64 + pick(8, 55);
      int bend = chance(50) ? 1 : -1;
      x.set_seed(s, index, pos, 1);
      x.set_corr(s, 0, pos + bend, 1);
      return x;
    endfunction
  endclass

  // gen serves the test's own thread, side_gen the one process that some
  // tests run beside it, driver_gen the clock-edge process and port_gen the
  // register port inputs of a scan test.
  Stimulus gen = new();
  Stimulus side_gen = new();
  Stimulus driver_gen = new();
  Stimulus port_gen = new();

  function automatic int unsigned rnd();
    return gen.word();
  endfunction

  function automatic int rnd_range(int low, int high);
    return gen.pick(low, high);
  endfunction

  function automatic bit chance(int percent);
    return gen.chance(percent);
  endfunction

  // ---------------------------------------------------------------------------
  // Design state seen by the scoreboard
  // ---------------------------------------------------------------------------

  int          lanes = 6;
  WindowSet    win_now = new();
  WindowSet    win_next = new();
  WindowSet    win_before_rst = new();
  bit          win_pending = 0;
  bit          win_unresolved = 0;
  int          win_target = -1;

  logic [7:0]  bend_val [1024];
  bit          bend_known [1024];
  logic [7:0]  bend_old [1024];
  bit          bend_old_known [1024];
  bit          bend_pend [1024];
  bit          bend_new_seen [1024];

  logic [31:0] ofs_val [256];
  bit          ofs_known [256];
  logic [31:0] ofs_old [256];
  bit          ofs_old_known [256];
  bit          ofs_pend [256];
  bit          ofs_new_seen [256];

  hit_state_t  hit_base = '0;
  hit_state_t  hit_now = '0;
  logic [31:0] hit_word [4][512];
  bit          hit_known [4][512];
  hit_event_t  hit_events [$];

  int          exp_missing = 0;
  int          exp_repeat = 0;
  int          coll_definite = 0;
  int          coll_possible = 0;
  int          acc_unpaired [4];
  int          miss_min [4];
  int          miss_max [4];

  bit          drops_allowed = 0;
  bit          check_drop_order = 0;

  initial begin
    win_now.defaults();
    win_next.defaults();
    win_before_rst.defaults();
    for (int a = 0; a < 1024; a++) begin
      bend_val[a] = 0;
      bend_known[a] = 0;
      bend_old[a] = 0;
      bend_old_known[a] = 0;
      bend_pend[a] = 0;
      bend_new_seen[a] = 0;
    end
    for (int a = 0; a < 256; a++) begin
      ofs_val[a] = 0;
      ofs_known[a] = 0;
      ofs_old[a] = 0;
      ofs_old_known[a] = 0;
      ofs_pend[a] = 0;
      ofs_new_seen[a] = 0;
    end
    for (int z = 0; z < 4; z++) begin
      acc_unpaired[z] = 0;
      miss_min[z] = 0;
      miss_max[z] = 0;
      for (int a = 0; a < 512; a++) begin
        hit_word[z][a] = 0;
        hit_known[z][a] = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pair search
  // ---------------------------------------------------------------------------

  int cand_pos [20];
  int cand_count;
  int sort_pos [12];
  int sort_count;

  function automatic void sorted_corr(Crossing x, int s);
    sort_count = 0;
    for (int i = 0; i < 12; i++) begin
      logic [11:0] w = x.corr(s, i);
      if (w[11:9] != 0) begin
        int p = int'(w[8:0]);
        int k = sort_count;
        while (k > 0 && sort_pos[k-1] > p) begin
          sort_pos[k] = sort_pos[k-1];
          k--;
        end
        sort_pos[k] = p;
        sort_count++;
      end
    end
  endfunction

  function automatic void gather_candidates(Crossing x, int s);
    cand_count = 0;
    sorted_corr(x, s);
    for (int k = 0; k < sort_count; k++) cand_pos[cand_count++] = sort_pos[k];
    if (s > 0) begin
      sorted_corr(x, s - 1);
      for (int k = 0; k < 4 && k < sort_count; k++) cand_pos[cand_count++] = sort_pos[sort_count-1-k] - 512;
    end
    if (s < 3) begin
      sorted_corr(x, s + 1);
      for (int k = 0; k < 4 && k < sort_count; k++) cand_pos[cand_count++] = sort_pos[k] + 512;
    end
  endfunction

  function automatic void pair_crossing(Crossing x, int alt, WindowSet ws, int lane_count);
    raw_t found [$];
    for (int s = 0; s < 4; s++) begin
      gather_candidates(x, s);
      if (alt == 0) x.unpaired[s] = 0;
      for (int i = 0; i < 12; i++) begin
        logic [11:0] w = x.seed_word(s, i);
        int width = int'(w[11:9]);
        int pos = int'(w[8:0]);
        int low;
        int high;
        int best = 0;
        bit hit = 0;
        if (width == 0) continue;
        if (i >= 2 * lane_count) begin
          if (alt == 0) x.unpaired[s]++;
          continue;
        end
        if (width > int'(ws.cut[s])) continue;
        low = sext5(ws.win[s][pos >> 6][4:0]);
        high = sext5(ws.win[s][pos >> 6][12:8]);
        for (int k = 0; k < cand_count; k++) begin
          int bend = cand_pos[k] - pos;
          if (bend < low || bend > high) continue;
          if (!hit || iabs(bend) < iabs(best) || (iabs(bend) == iabs(best) && bend < best)) begin
            best = bend;
            hit = 1;
          end
        end
        if (hit) found.push_back('{slice: 2'(s), index: 4'(i), pos: 9'(pos), bend: 5'(best)});
      end
    end
    if (alt == 0) begin
      x.stubs0 = found;
      x.used0 = {};
      foreach (found[k]) x.used0.push_back(0);
    end else begin
      x.stubs1 = found;
      x.used1 = {};
      foreach (found[k]) x.used1.push_back(0);
    end
  endfunction

  function automatic int bend_address(raw_t r);
    return (int'(r.slice) << 8) | (int'(r.pos[8:6]) << 5) | int'(r.bend);
  endfunction

  // ---------------------------------------------------------------------------
  // Nearest hit and time
  // ---------------------------------------------------------------------------

  int near_zone;
  int near_channel;
  int near_time;

  function automatic bit adjacent_exists(int s, int pos);
    return pos[8] ? s < 3 : s > 0;
  endfunction

  function automatic int adjacent_zone(int s, int pos);
    if (!adjacent_exists(s, pos)) return s;
    return pos[8] ? s + 1 : s - 1;
  endfunction

  // Ties go to the own zone, then to slot 0, by the order of the search.
  function automatic bit nearest_hit(int s, int pos, logic [31:0] own, logic [31:0] adj);
    int module_channel = (s << 6) | (pos >> 3);
    int best_distance = 1 << 20;
    bit found = 0;
    for (int rank = 0; rank < 2; rank++) begin
      logic [31:0] w = rank == 0 ? own : adj;
      int zone = rank == 0 ? s : adjacent_zone(s, pos);
      if (rank == 1 && !adjacent_exists(s, pos)) break;
      for (int slot = 0; slot < 2; slot++) begin
        logic [15:0] half = w[16*slot +: 16];
        int distance;
        if (!half[15]) continue;
        distance = iabs(((zone << 6) | int'(half[14:9])) - module_channel);
        if (distance < best_distance) begin
          best_distance = distance;
          near_zone = zone;
          near_channel = int'(half[14:9]);
          near_time = int'(half[8:0]);
          found = 1;
        end
      end
    end
    return found;
  endfunction

  function automatic logic [8:0] corrected(logic [31:0] offset_word, int raw);
    int value = raw + sext10(offset_word[9:0]);
    if (value >= 0 && value <= 255) return {1'b1, 8'(value)};
    return 9'h0;
  endfunction

  function automatic bit time_matches(logic [31:0] offset_word, int raw, logic tv, logic [7:0] tm);
    return {tv, tm} === corrected(offset_word, raw);
  endfunction

  // ---------------------------------------------------------------------------
  // Hit writer state
  // ---------------------------------------------------------------------------

  function automatic int hit_distance(hit_state_t st, int c);
    return (c - int'(st.last)) & 511;
  endfunction

  function automatic bit hit_writes(hit_state_t st, int c);
    return !st.any || hit_distance(st, c) < 256;
  endfunction

  function automatic hit_state_t hit_step(hit_state_t st, int c);
    hit_state_t next = st;
    if (!st.any) begin
      next.any = 1;
      next.first = 9'(c);
      next.last = 9'(c);
      next.advance = 0;
    end else begin
      int d = hit_distance(st, c);
      if (d >= 1 && d < 256) begin
        next.last = 9'(c);
        next.advance = (int'(st.advance) + d > 512) ? 10'd512 : 10'(int'(st.advance) + d);
      end
    end
    return next;
  endfunction

  function automatic bit hit_fresh(hit_state_t st, int c);
    if (!st.any) return 0;
    if (((int'(st.last) - c) & 511) > 411) return 0;
    if (st.advance < 511 && ((c - int'(st.first)) & 511) > ((int'(st.last) - int'(st.first)) & 511)) return 0;
    return 1;
  endfunction

  function automatic void hit_accept(int c, logic [127:0] words, bit uncertain);
    hit_event_t e;
    if (!uncertain) begin
      if (hit_now.any) begin
        int d = hit_distance(hit_now, c);
        if (d == 0 || d >= 256) exp_repeat = saturate(exp_repeat + 1);
        else if (d >= 2) exp_missing = saturate(exp_missing + d - 1);
      end
      hit_now = hit_step(hit_now, c);
    end
    e.cyc = cycle;
    e.kind = uncertain ? EV_UNCERTAIN : EV_TRANSFER;
    e.crossing = 9'(c);
    e.words = words;
    hit_events.push_back(e);
  endfunction

  function automatic void hit_reset();
    hit_event_t e;
    hit_now = '0;
    exp_missing = 0;
    exp_repeat = 0;
    e.cyc = cycle;
    e.kind = EV_RESET;
    e.crossing = 0;
    e.words = '0;
    hit_events.push_back(e);
  endfunction

  function automatic void hit_settle();
    while (hit_events.size() > 0 && hit_events[0].cyc + HIT_LAG < cycle) begin
      hit_event_t e = hit_events.pop_front();
      int c = int'(e.crossing);
      if (e.kind == EV_RESET) begin
        hit_base = '0;
      end else if (e.kind == EV_UNCERTAIN) begin
        for (int z = 0; z < 4; z++) hit_known[z][c] = 0;
      end else begin
        if (hit_writes(hit_base, c)) begin
          for (int z = 0; z < 4; z++) begin
            hit_word[z][c] = e.words[32*z +: 32];
            hit_known[z][c] = 1;
          end
        end
        hit_base = hit_step(hit_base, c);
      end
    end
  endfunction

  function automatic logic [31:0] zone_word(logic [31:0] slot0, logic [31:0] slot1);
    return {slot1[31], slot1[19:14], slot1[8:0], slot0[31], slot0[19:14], slot0[8:0]};
  endfunction

  function automatic logic [127:0] transfer_words(logic [127:0] beat0, logic [127:0] beat1);
    return {zone_word(beat1[95:64], beat1[127:96]), zone_word(beat1[31:0], beat1[63:32]),
            zone_word(beat0[95:64], beat0[127:96]), zone_word(beat0[31:0], beat0[63:32])};
  endfunction

  // ---------------------------------------------------------------------------
  // Stub acceptance
  // ---------------------------------------------------------------------------

  int note_ofs_new;
  int note_collision;

  // 0 rejects, 1 accepts an old or unchanged word, 2 accepts only the new one.
  function automatic int bend_check(int a, logic [7:0] code);
    if (!bend_pend[a]) return (!bend_known[a] || code === bend_val[a]) ? 1 : 0;
    if (code === bend_val[a]) return (bend_old_known[a] && bend_old[a] === code) ? 1 : 2;
    if (!bend_new_seen[a] && (!bend_old_known[a] || code === bend_old[a])) return 1;
    return 0;
  endfunction

  function automatic bit offset_check(int a, int raw, logic tv, logic [7:0] tm);
    if (!ofs_known[a]) return 1;
    if (time_matches(ofs_val[a], raw, tv, tm)) begin
      if (ofs_pend[a] && ofs_old_known[a] && !time_matches(ofs_old[a], raw, tv, tm)) note_ofs_new = a;
      return 1;
    end
    if (ofs_pend[a] && !ofs_new_seen[a]) begin
      if (!ofs_old_known[a]) return 1;
      if (time_matches(ofs_old[a], raw, tv, tm)) return 1;
    end
    return 0;
  endfunction

  function automatic bit outcome_ok(hit_state_t st, logic [31:0] own, bit own_known, logic [31:0] adj,
                                    bit adj_known, int s, int pos, int c, logic tv, logic [7:0] tm);
    if (!hit_fresh(st, c)) return {tv, tm} === 9'h0;
    if (!own_known || (adjacent_exists(s, pos) && !adj_known)) return 1;
    if (!nearest_hit(s, pos, own, adj)) return {tv, tm} === 9'h0;
    return offset_check((near_zone << 6) | near_channel, near_time, tv, tm);
  endfunction

  // Hit transfers of the last HIT_LAG cycles may or may not be seen by a
  // stub, so every prefix of them is tried, and a transfer to the stub's
  // own word may also collide with its read.
  function automatic bit time_check(int s, int pos, int c, logic tv, logic [7:0] tm);
    hit_state_t  st = hit_base;
    int          adj = adjacent_zone(s, pos);
    logic [31:0] own_word = hit_word[s][c];
    logic [31:0] adj_word = hit_word[adj][c];
    bit          own_known = hit_known[s][c];
    bit          adj_known = hit_known[adj][c];
    bit          explained = 0;
    bit          collision = 0;
    note_ofs_new = -1;
    note_collision = 0;
    for (int j = 0; j <= hit_events.size(); j++) begin
      if (j > 0) begin
        hit_event_t e = hit_events[j-1];
        if (e.kind == EV_RESET) begin
          st = '0;
        end else if (e.kind == EV_UNCERTAIN) begin
          if (int'(e.crossing) == c) begin
            own_known = 0;
            adj_known = 0;
            collision = 1;
          end
        end else begin
          if (hit_writes(st, int'(e.crossing)) && int'(e.crossing) == c) begin
            own_word = e.words[32*s +: 32];
            adj_word = e.words[32*adj +: 32];
            own_known = 1;
            adj_known = 1;
            collision = 1;
          end
          st = hit_step(st, int'(e.crossing));
        end
      end
      if (outcome_ok(st, own_word, own_known, adj_word, adj_known, s, pos, c, tv, tm)) explained = 1;
    end
    if (collision && {tv, tm} === 9'h0) note_collision = explained ? 1 : 2;
    return explained || (collision && {tv, tm} === 9'h0);
  endfunction

  // Whether the stub's hit words may hold a fresh hit under any prefix of the
  // recent hit transfers. A stub without one must not read the offset table.
  function automatic bit hit_possible(int s, int pos, int c);
    hit_state_t  st = hit_base;
    int          adj = adjacent_zone(s, pos);
    logic [31:0] own_word = hit_word[s][c];
    logic [31:0] adj_word = hit_word[adj][c];
    bit          own_known = hit_known[s][c];
    bit          adj_known = hit_known[adj][c];
    for (int j = 0; j <= hit_events.size(); j++) begin
      if (j > 0) begin
        hit_event_t e = hit_events[j-1];
        if (e.kind == EV_RESET) begin
          st = '0;
        end else if (e.kind == EV_UNCERTAIN) begin
          if (int'(e.crossing) == c) begin
            own_known = 0;
            adj_known = 0;
          end
        end else begin
          if (hit_writes(st, int'(e.crossing)) && int'(e.crossing) == c) begin
            own_word = e.words[32*s +: 32];
            adj_word = e.words[32*adj +: 32];
            own_known = 1;
            adj_known = 1;
          end
          st = hit_step(st, int'(e.crossing));
        end
      end
      if (hit_fresh(st, c)) begin
        if (!own_known || (adjacent_exists(s, pos) && !adj_known)) return 1;
        if (nearest_hit(s, pos, own_word, adj_word)) return 1;
      end
    end
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  // Stubs that cannot have found a hit, by output cycle and lane
  localparam int SELECT_DEPTH = 32;

  bit [1:0] select_no_hit [SELECT_DEPTH];

  Crossing outstanding [$];
  longint  sent_t0 [$];
  int      sent_bx [$];
  int      crossings_sent = 0;
  int      stubs_seen = 0;
  longint  last_stub_cycle = 0;
  int      latency_max = 0;
  int      window_latency_max = 0;
  bit      rate_on = 0;
  int      rate_stubs = 0;

  // Age of a stub at the merger, by crossing number, and the stubs that
  // must all leave within the latency bound. The merger selects a stub five
  // edges before its output register, against the crossing number that the
  // top registered one edge before that.
  localparam int AGE_LIMIT = 10;
  localparam int AGE_LAG   = 6;

  bit      age_watch = 0;
  int      age_worst = 0;
  int      must_leave_stubs = 0;
  int      must_leave_seen = 0;

  function automatic int newest_crossing(longint edge_number);
    for (int k = sent_t0.size() - 1; k >= 0; k--) begin
      if (sent_t0[k] <= edge_number) return k;
    end
    return -1;
  endfunction

  function automatic int find_stub(Crossing x, int alt, int s, int pos, logic [7:0] code, logic tv, logic [7:0] tm);
    int n = alt == 0 ? x.stubs0.size() : x.stubs1.size();
    for (int j = 0; j < n; j++) begin
      raw_t r = alt == 0 ? x.stubs0[j] : x.stubs1[j];
      bit used = alt == 0 ? x.used0[j] : x.used1[j];
      if (used || int'(r.slice) != s || int'(r.pos) != pos) continue;
      if (bend_check(bend_address(r), code) == 0) continue;
      if (!time_check(s, pos, x.bx, tv, tm)) continue;
      return j;
    end
    return -1;
  endfunction

  // What the scoreboard holds for an unexpected stub's slice and position.
  function automatic void explain(int tag, int s, int pos, logic [7:0] code, logic tv, logic [7:0] tm);
    if (errors > 40) return;
    foreach (outstanding[k]) begin
      Crossing x = outstanding[k];
      if ((x.bx & 15) != tag) continue;
      for (int a = 0; a < x.nalt; a++) begin
        int n = a == 0 ? x.stubs0.size() : x.stubs1.size();
        for (int j = 0; j < n; j++) begin
          raw_t r = a == 0 ? x.stubs0[j] : x.stubs1[j];
          bit used = a == 0 ? x.used0[j] : x.used1[j];
          if (int'(r.slice) != s || int'(r.pos) != pos) continue;
          $display("  crossing %0d (sent at %0d) set %0d viable %0d: seed %0d bend %0d used %0d, bend word %03h check %0d, time check %0d",
                   x.bx, x.t0, a, x.viable[a], r.index, sext5(r.bend), used, bend_address(r),
                   bend_check(bend_address(r), code), time_check(s, pos, x.bx, tv, tm));
          if (nearest_hit(s, pos, hit_word[s][x.bx], hit_word[adjacent_zone(s, pos)][x.bx])) begin
            int o = (near_zone << 6) | near_channel;
            $display("  fresh %0d known %0d, hit zone %0d channel %0d raw %0d, offset %02h known %0d value %h pending %0d old %h new seen %0d, %0d events",
                     hit_fresh(hit_base, x.bx), hit_known[s][x.bx], near_zone, near_channel, near_time, o, ofs_known[o],
                     ofs_val[o], ofs_pend[o], ofs_old[o], ofs_new_seen[o], hit_events.size());
          end
        end
      end
    end
  endfunction

  function automatic void observe(logic [31:0] w, int lane);
    int          tag = int'(w[31:28]);
    int          s = int'(w[27:26]);
    int          pos = int'(w[25:17]);
    logic [7:0]  code = w[16:9];
    logic        tv = w[8];
    logic [7:0]  tm = w[7:0];
    bit          matched = 0;
    // Unknown bits pass only in fields read from a word the bench never wrote.
    if ($isunknown(w[31:17])) begin
      fail($sformatf("lane %0d stub has unknown tag or position: %h", lane, w));
      return;
    end
    if (tv === 1'b0 && tm !== 8'h0) fail($sformatf("stub %h has time %0d with time valid low", w, tm));
    stubs_seen++;
    last_stub_cycle = cycle;
    foreach (outstanding[k]) begin
      Crossing x = outstanding[k];
      int      hit_alt = -1;
      int      index [2];
      if ((x.bx & 15) != tag) continue;
      for (int a = 0; a < x.nalt; a++) begin
        index[a] = -1;
        if (x.viable[a]) index[a] = find_stub(x, a, s, pos, code, tv, tm);
        if (index[a] >= 0 && hit_alt < 0) hit_alt = a;
      end
      if (hit_alt < 0) continue;
      for (int a = 0; a < x.nalt; a++) begin
        if (!x.viable[a]) continue;
        if (index[a] < 0) x.viable[a] = 0;
        else if (a == 0) x.used0[index[a]] = 1;
        else x.used1[index[a]] = 1;
      end
      begin
        raw_t r = hit_alt == 0 ? x.stubs0[index[hit_alt]] : x.stubs1[index[hit_alt]];
        int   a = bend_address(r);
        int   latency = int'(cycle + 1 - x.t0);
        if (bend_check(a, code) == 2) bend_new_seen[a] = 1;
        void'(time_check(s, pos, x.bx, tv, tm));
        if (note_ofs_new >= 0) ofs_new_seen[note_ofs_new] = 1;
        if (note_collision == 2) coll_definite++;
        if (note_collision == 1) coll_possible++;
        if (!hit_possible(s, pos, x.bx)) select_no_hit[int'(cycle % SELECT_DEPTH)][lane] = 1;
        x.last_out = cycle;
        x.seed_latency[r.slice][r.index] = latency;
        if (latency > latency_max) latency_max = latency;
        if (latency > window_latency_max) window_latency_max = latency;
        if (age_watch) begin
          int newest = newest_crossing(cycle - AGE_LAG);
          int age = newest < 0 ? 0 : (sent_bx[newest] - x.bx) & 511;
          if (age > age_worst) age_worst = age;
          if (age > AGE_LIMIT)
            fail($sformatf("stub of crossing %0d leaves at age %0d, above the limit of %0d", x.bx, age, AGE_LIMIT));
        end
        if (x.must_leave) begin
          must_leave_seen++;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("stub of crossing %0d slice %0d seed %0d after %0d cycles, above %0d",
                           x.bx, r.slice, r.index, latency, LATENCY_LIMIT));
        end
      end
      matched = 1;
      break;
    end
    if (!matched) begin
      fail($sformatf("unexpected stub on lane %0d: tag %0d slice %0d pos %0d code %02h tv %0d time %0d",
                     lane, tag, s, pos, code, tv, tm));
      explain(tag, s, pos, code, tv, tm);
    end
  endfunction

  function automatic void finish_crossing(Crossing x);
    int best [4];
    int worst [4];
    bit first = 1;
    if (x.optional) return;
    for (int s = 0; s < 4; s++) acc_unpaired[s] = saturate(acc_unpaired[s] + x.unpaired[s]);
    for (int a = 0; a < x.nalt; a++) begin
      int missing [4];
      int n = a == 0 ? x.stubs0.size() : x.stubs1.size();
      if (!x.viable[a]) continue;
      for (int s = 0; s < 4; s++) missing[s] = 0;
      for (int j = 0; j < n; j++) begin
        raw_t r = a == 0 ? x.stubs0[j] : x.stubs1[j];
        bit used = a == 0 ? x.used0[j] : x.used1[j];
        if (!used) missing[r.slice]++;
      end
      for (int s = 0; s < 4; s++) begin
        if (first || missing[s] < best[s]) best[s] = missing[s];
        if (first || missing[s] > worst[s]) worst[s] = missing[s];
      end
      first = 0;
    end
    if (first) begin
      fail($sformatf("crossing %0d fits neither the old nor the new windows", x.bx));
      return;
    end
    for (int s = 0; s < 4; s++) begin
      miss_min[s] += best[s];
      miss_max[s] += worst[s];
      if ((!drops_allowed || x.must_leave || x.keep_all) && best[s] > 0) begin
        int a = x.viable[0] ? 0 : 1;
        int n = a == 0 ? x.stubs0.size() : x.stubs1.size();
        for (int j = 0; j < n; j++) begin
          raw_t r = a == 0 ? x.stubs0[j] : x.stubs1[j];
          bit used = a == 0 ? x.used0[j] : x.used1[j];
          if (!used && int'(r.slice) == s)
            fail($sformatf("missing stub: crossing %0d slice %0d seed %0d pos %0d bend %0d", x.bx, s, r.index, r.pos, sext5(r.bend)));
        end
      end
    end
    if (check_drop_order && x.nalt == 1) begin
      for (int j = 0; j < x.stubs0.size(); j++) begin
        for (int k = 0; k < x.stubs0.size(); k++) begin
          raw_t lower = x.stubs0[j];
          raw_t upper = x.stubs0[k];
          bit   same_group = (int'(lower.index) < lanes) == (int'(upper.index) < lanes);
          if (lower.slice == upper.slice && same_group && lower.index < upper.index && !x.used0[j] && x.used0[k]) begin
            fail($sformatf("crossing %0d slice %0d dropped seed %0d but kept seed %0d",
                           x.bx, lower.slice, lower.index, upper.index));
          end
        end
      end
    end
  endfunction

  // A crossing is closed once a later crossing number has taken it over the
  // age limit at the merger, which then drops what is left of it, or once
  // the stub port has been idle.
  function automatic bit aged_out(Crossing x);
    for (int k = x.seq + 1; k < sent_t0.size(); k++) begin
      if (((sent_bx[k] - x.bx) & 511) > AGE_LIMIT && cycle >= sent_t0[k] + RETIRE_MARGIN) return 1;
    end
    return 0;
  endfunction

  function automatic void retire();
    while (outstanding.size() > 0) begin
      Crossing x = outstanding[0];
      bit done = 0;
      if (aged_out(x)) done = 1;
      if (cycle >= x.t0 + 60 && cycle >= last_stub_cycle + 30) done = 1;
      if (!done) break;
      finish_crossing(x);
      void'(outstanding.pop_front());
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    gen.reseed(seed, 0);
    side_gen.reseed(seed, 1);
    driver_gen.reseed(seed, 2);
    port_gen.reseed(seed, 3);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(37.3);
        forever #(sc_period_ns / 2.0) sc_clk = ~sc_clk;
      end
    join_none
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Reset pins change 0.25 ns after a falling edge, the drivers act at
  // 0.5 ns, so both see one order.
  longint rst_fall = -100;
  longint accept_from = NEVER;
  longint accept_before = NEVER;
  bit     judged = 0;
  bit     cfg_busy = 0;
  bit     cfg_hit_by_rst = 0;
  logic [31:0] window_value = 0;
  longint hold_until = 0;

  function automatic bit accepting(longint edge_number);
    return rst_n === 1'b1 && edge_number >= accept_from;
  endfunction

  function automatic void on_rst_assert();
    rst_fall = cycle;
    accept_before = accept_from;
    accept_from = NEVER;
    foreach (outstanding[k]) outstanding[k].optional = 1;
    win_before_rst.copy_from(win_now);
    win_now.defaults();
    if (win_pending || win_unresolved) begin
      if (win_pending && cfg_busy) begin
        win_next.copy_from(win_now);
        win_next.write(win_target, window_value);
        win_unresolved = 1;
      end else begin
        win_unresolved = 0;
      end
      win_pending = 0;
    end
    if (cfg_busy) cfg_hit_by_rst = 1;
    if (cfg_busy && table_open >= 0) table_grants[table_open].push_back(NEVER);
    hit_reset();
    for (int s = 0; s < 4; s++) begin
      acc_unpaired[s] = 0;
      miss_min[s] = 0;
      miss_max[s] = 0;
    end
    coll_definite = 0;
    coll_possible = 0;
  endfunction

  // After the release the drivers wait so that the first crossing and the
  // first hit transfer start at the edge accept_from + offset.
  task automatic reset_clk(int length, int offset = 0);
    @(negedge clk);
    #0.25;
    rst_n = 0;
    on_rst_assert();
    repeat (length) @(negedge clk);
    #0.25;
    rst_n = 1;
    accept_from = cycle + 3;
    hold_until = accept_from + offset;
  endtask

  task automatic reset_sc(int length);
    @(negedge sc_clk);
    sc_rst_n = 0;
    repeat (length) @(negedge sc_clk);
    sc_rst_n = 1;
  endtask

  task automatic reset_both(int sc_length, int offset = 0);
    @(negedge clk);
    #0.25;
    rst_n = 0;
    sc_rst_n = 0;
    on_rst_assert();
    repeat (sc_length) @(negedge sc_clk);
    @(negedge clk);
    #0.25;
    rst_n = 1;
    sc_rst_n = 1;
    accept_from = cycle + 3;
    hold_until = accept_from + offset;
  endtask

  // ---------------------------------------------------------------------------
  // Cluster and hit drivers
  // ---------------------------------------------------------------------------

  Crossing      send_queue [$];
  int           send_gap [$];
  logic [128:0] hit_queue [$];
  int           bx_next = 0;
  int           idle_count = 0;
  bit           beat1_due = 0;
  Crossing      in_flight;

  logic [127:0] prev_beat = '0;
  bit           prev_beat0 = 0;
  bit           prev_ok = 0;
  bit           prev_maybe = 0;
  longint       prev_edge = 0;

  function automatic void register_crossing(Crossing x);
    x.seq = crossings_sent;
    x.t0 = cycle + 1;
    x.bx = bx_next;
    crossings_sent++;
    sent_t0.push_back(x.t0);
    sent_bx.push_back(x.bx);
    if (!accepting(x.t0)) return;
    pair_crossing(x, 0, win_now, lanes);
    x.nalt = 1;
    if (x.must_leave) must_leave_stubs += x.stubs0.size();
    if (win_pending || win_unresolved) begin
      pair_crossing(x, 1, win_next, lanes);
      x.nalt = 2;
    end
    outstanding.push_back(x);
  endfunction

  function automatic void drive_clusters();
    if (beat1_due) begin
      for (int s = 0; s < 4; s++) begin
        clu_valid[s] = in_flight.v1[s];
        clu_data[s] = in_flight.d1[s];
      end
      bx_valid = 0;
      bx_id = 9'(driver_gen.word());
      beat1_due = 0;
      return;
    end
    if (send_queue.size() > 0 && idle_count >= send_gap[0] && cycle + 1 >= hold_until) begin
      in_flight = send_queue.pop_front();
      void'(send_gap.pop_front());
      register_crossing(in_flight);
      for (int s = 0; s < 4; s++) begin
        clu_valid[s] = in_flight.v0[s];
        clu_data[s] = in_flight.d0[s];
      end
      bx_valid = 1;
      bx_id = 9'(in_flight.bx);
      bx_next = (bx_next + 1) & 511;
      beat1_due = 1;
      idle_count = 0;
      return;
    end
    idle_count++;
    bx_valid = 0;
    bx_id = 9'(driver_gen.word());
    for (int s = 0; s < 4; s++) begin
      clu_valid[s] = 0;
      clu_data[s] = '0;
    end
  endfunction

  // A transfer whose beats straddle the start of a reset may or may not be
  // written, so its word becomes unknown.
  function automatic void drive_hits();
    logic [128:0] beat;
    longint edge_number = cycle + 1;
    if (hit_queue.size() == 0 || edge_number < hold_until) begin
      thit_valid = 0;
      thit_data = '0;
      prev_beat0 = 0;
      return;
    end
    beat = hit_queue.pop_front();
    thit_valid = beat[128];
    thit_data = beat[127:0];
    if (beat[128] && beat[21] && prev_beat0 && prev_edge == edge_number - 1) begin
      bit certain = prev_ok && accepting(edge_number);
      bit maybe = prev_maybe && rst_n === 1'b0 && edge_number <= rst_fall + 3;
      if (certain && hit_writes(hit_now, int'(prev_beat[30:22]))) hit_write_due[edge_number + 1] = 1;
      if (certain || maybe) hit_accept(int'(prev_beat[30:22]), transfer_words(prev_beat, beat[127:0]), !certain);
      prev_beat0 = 0;
    end else begin
      prev_beat0 = beat[128] && !beat[21];
      prev_beat = beat[127:0];
      prev_edge = edge_number;
      prev_ok = accepting(edge_number);
      prev_maybe = prev_ok || (rst_n === 1'b0 && edge_number <= rst_fall + 2 && edge_number >= accept_before);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Scan test inputs
  // ---------------------------------------------------------------------------

  localparam int LONGEST_CHAIN  = 1945;
  localparam int CAPTURE_CYCLES = 4;
  localparam int HELD_FIRST     = 100;
  localparam int HELD_COUNT     = 40;

  bit scan_random = 0;

  // Half of the hit beats name a held crossing in slot 0, so that a buffer
  // write that test_mode fails to block lands on a checked word. bx_valid
  // is never high in two cycles running, because the slices assert that
  // in test mode too.
  function automatic void drive_scan_inputs();
    logic [127:0] beat;
    for (int s = 0; s < 4; s++) begin
      clu_valid[s] = driver_gen.chance(50);
      for (int k = 0; k < 5; k++) begin
        logic [31:0] value = driver_gen.word();
        clu_data[s] = (clu_data[s] << 32) | 144'(value);
      end
    end
    bx_valid = !bx_valid && driver_gen.chance(50);
    bx_id = 9'(driver_gen.word());
    for (int k = 0; k < 4; k++) beat[32*k +: 32] = driver_gen.word();
    if (driver_gen.chance(50)) beat[30:22] = 9'(HELD_FIRST + driver_gen.pick(0, HELD_COUNT - 1));
    thit_valid = driver_gen.chance(75);
    thit_data = beat;
    scan_in = 8'(driver_gen.word());
  endfunction

  // Half of the register port addresses fall in the tables.
  always @(negedge sc_clk) begin
    #1;
    if (scan_random) begin
      cfg_req = port_gen.chance(50);
      cfg_we = port_gen.chance(50);
      if (port_gen.chance(50)) cfg_addr = 16'('h400 + port_gen.pick(0, 1279));
      else cfg_addr = 16'(port_gen.word());
      cfg_wdata = port_gen.word();
    end
  end

  // ---------------------------------------------------------------------------
  // Clock-edge process
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    #0.5;
    if (judged) begin
      if ($isunknown(stub_valid)) fail("stub_valid unknown");
      else if (stub_valid == 2'b10) fail("lane 1 valid without lane 0");
      if (rst_n === 1'b0 && cycle > rst_fall + 3 && stub_valid !== 2'b00) fail("stub_valid high during reset");
      if (stub_valid[0] === 1'b1) observe(stub_data[31:0], 0);
      if (stub_valid[1] === 1'b1) observe(stub_data[63:32], 1);
      if (rate_on) rate_stubs += int'(stub_valid[0] === 1'b1) + int'(stub_valid[1] === 1'b1);
      if (rst_n === 1'b0 && cycle == rst_fall + 4) outstanding = {};
    end
    if (scan_random) drive_scan_inputs();
    else begin
      drive_clusters();
      drive_hits();
    end
    hit_settle();
    retire();
  end

  // ---------------------------------------------------------------------------
  // SRAM select accounting
  // ---------------------------------------------------------------------------

  // In functional mode a macro port is selected only in a cycle that reads or
  // writes it. Selected edges are taken at each falling edge of clk and
  // matched to the stubs that leave the tagger later: a stub on the stub
  // port at edge N had its hit buffer words sampled at the falling edge
  // after edge N - 5, its bend code at edge N - 4 and its offset word at
  // edge N - 2. Cycles near a reset or test_mode are not judged, because
  // stubs selected there may never leave.
  localparam int SELECT_LAG   = 8;
  localparam int GRANT_CYCLES = 64;

  longint unsigned selects_seen [3][2];
  int              select_delta [SELECT_DEPTH][3][2];
  logic [1:0]      select_lanes [SELECT_DEPTH];
  logic [1:0]      select_times [SELECT_DEPTH];
  bit              hit_write_due [longint];
  longint          select_unjudged = NEVER;
  longint          select_cycles = 0;
  int              table_open = -1;
  longint          table_grants [3][$];

  function automatic int table_kind(int address);
    if (address >= 'h400 && address <= 'h7FF) return macro_access_pkg::BEND;
    if (address >= 'h800 && address <= 'h8FF) return macro_access_pkg::OFFSET;
    return -1;
  endfunction

  // An access may still be carried out on the clk side after the bench gave
  // up on it at sc_rst_n, so its grant lasts a while after the end.
  function automatic void close_grants();
    if (table_open < 0) return;
    foreach (table_grants[table_open][k]) begin
      if (table_grants[table_open][k] == NEVER) table_grants[table_open][k] = cycle + GRANT_CYCLES;
    end
    table_open = -1;
  endfunction

  // A table port 0 edge beyond the stubs is allowed once per register port
  // access of that table, in a cycle with no stub in either lane.
  function automatic bit take_grant(int kind, logic [1:0] lanes);
    while (table_grants[kind].size() > 0 && table_grants[kind][0] < cycle) void'(table_grants[kind].pop_front());
    if (lanes != 2'b00 || table_grants[kind].size() == 0) return 0;
    void'(table_grants[kind].pop_front());
    return 1;
  endfunction

  function automatic void select_fail(longint at, string port, int seen, int expected, logic [1:0] lanes, string extra = "");
    fail($sformatf("SRAM select: %s selected on %0d edges in cycle %0d, expected %0d (stub lanes %b%s)",
                   port, seen, at, expected, lanes, extra));
  endfunction

  function automatic void judge_selects(longint at);
    int          slot = int'(at % SELECT_DEPTH);
    int          hit_slot = int'((at + 5) % SELECT_DEPTH);
    int          bend_slot = int'((at + 4) % SELECT_DEPTH);
    int          offset_slot = int'((at + 2) % SELECT_DEPTH);
    logic [1:0]  lanes;
    logic [1:0]  times;
    logic [1:0]  reads;
    int          seen;
    int          expected;
    bit          write = hit_write_due.exists(at);
    select_cycles++;

    // Hit buffers, four macros on one select
    lanes = select_lanes[hit_slot];
    seen = select_delta[slot][macro_access_pkg::HIT][1];
    if (seen != 4 * lanes[0]) select_fail(at, "hit buffer port 1", seen, 4 * lanes[0], lanes);
    seen = select_delta[slot][macro_access_pkg::HIT][0];
    expected = 4 * int'(lanes[1] || write);
    if (seen != expected) select_fail(at, "hit buffer port 0", seen, expected, lanes, write ? ", hit write" : "");

    // Bend table
    lanes = select_lanes[bend_slot];
    seen = select_delta[slot][macro_access_pkg::BEND][1];
    if (seen != lanes[0]) select_fail(at, "bend table port 1", seen, lanes[0], lanes);
    seen = select_delta[slot][macro_access_pkg::BEND][0];
    if (seen != lanes[1] && !(seen == 1 && take_grant(macro_access_pkg::BEND, lanes)))
      select_fail(at, "bend table port 0", seen, lanes[1], lanes);

    // Offset table, read only for a stub that found a hit
    lanes = select_lanes[offset_slot];
    times = select_times[offset_slot];
    reads = lanes & ~select_no_hit[offset_slot];
    seen = select_delta[slot][macro_access_pkg::OFFSET][1];
    if (seen < times[0] || seen > reads[0])
      select_fail(at, "offset table port 1", seen, reads[0], lanes, $sformatf(", time valid %b, no hit %b", times, select_no_hit[offset_slot]));
    seen = select_delta[slot][macro_access_pkg::OFFSET][0];
    if ((seen < times[1] || seen > reads[1]) && !(seen == 1 && take_grant(macro_access_pkg::OFFSET, lanes)))
      select_fail(at, "offset table port 0", seen, reads[1], lanes, $sformatf(", time valid %b, no hit %b", times, select_no_hit[offset_slot]));
  endfunction

  // The slot is set in every pass, because an initializer of a variable
  // in an always block is applied only once.
  always @(negedge clk) begin
    int slot;
    #0.5;
    slot = int'(cycle % SELECT_DEPTH);
    for (int kind = 0; kind < 3; kind++) begin
      for (int port = 0; port < 2; port++) begin
        select_delta[slot][kind][port] = int'(macro_access_pkg::selects[kind][port] - selects_seen[kind][port]);
      end
    end
    selects_seen = macro_access_pkg::selects;
    select_no_hit[int'((cycle + 1) % SELECT_DEPTH)] = 2'b00;
    select_lanes[slot] = {stub_valid[1] === 1'b1, stub_valid[0] === 1'b1};
    select_times[slot] = {stub_valid[1] === 1'b1 && stub_data[40] === 1'b1, stub_valid[0] === 1'b1 && stub_data[8] === 1'b1};
    if (!judged || rst_n !== 1'b1 || test_mode !== 1'b0 || scan_en !== 1'b0 || $isunknown(stub_valid) || select_unjudged == NEVER)
      select_unjudged = cycle;
    if (cycle >= select_unjudged + 2 * SELECT_LAG) judge_selects(cycle - SELECT_LAG);
    hit_write_due.delete(cycle - SELECT_LAG);
  end

  // ---------------------------------------------------------------------------
  // Register port master
  // ---------------------------------------------------------------------------

  bit sc_checks = 0;
  int sc_rst_low = 0;
  bit cfg_ack_tail = 0;
  bit cfg_begun_in_test = 0;

  // The domain enters reset just after the second rising edge after the
  // pin falls, which is before the second falling edge seen low.
  always @(negedge sc_clk) begin
    #2;
    if (sc_checks && sc_rst_n === 1'b0 && sc_rst_low >= 2 && cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack high %0d sc_clk cycles into sc_rst_n (rst_n %b)", sc_rst_low, rst_n));
    if (sc_checks && sc_rst_n === 1'b0 && sc_rst_low >= 2 && cfg_rdata !== 32'h0)
      fail($sformatf("cfg_rdata %h %0d sc_clk cycles into sc_rst_n", cfg_rdata, sc_rst_low));
    if (sc_rst_n === 1'b0) sc_rst_low++;
    else sc_rst_low = 0;
    if (sc_checks && sc_rst_n === 1'b1 && !cfg_busy && cfg_req === 1'b0 && cfg_ack !== 1'b0 && !cfg_ack_tail)
      fail("cfg_ack high without a request");
  end

  function automatic bit is_window(int address);
    return address < 'h80 && (address & 31) <= 8;
  endfunction

  function automatic bit is_counter(int address);
    return (address >= 'h81 && address <= 'h84) || (address < 'h80 && ((address & 31) == 16 || (address & 31) == 17));
  endfunction

  function automatic void cfg_begin(bit we, int address, logic [31:0] data);
    cfg_hit_by_rst = 0;
    cfg_begun_in_test = test_mode === 1'b1;
    table_open = table_kind(address);
    if (table_open >= 0) table_grants[table_open].push_back(NEVER);
    if (!we) return;
    if (is_window(address)) begin
      if (!win_unresolved) win_next.copy_from(win_now);
      win_next.write(address, data);
      win_pending = 1;
      win_target = address;
      window_value = data;
    end else if (address >= 'h400 && address <= 'h7FF) begin
      int a = address - 'h400;
      bend_old[a] = bend_val[a];
      bend_old_known[a] = bend_known[a];
      bend_val[a] = data[7:0];
      bend_known[a] = 1;
      bend_pend[a] = 1;
      bend_new_seen[a] = 0;
    end else if (address >= 'h800 && address <= 'h8FF) begin
      int a = address - 'h800;
      ofs_old[a] = ofs_val[a];
      ofs_old_known[a] = ofs_known[a];
      ofs_val[a] = data;
      ofs_known[a] = 1;
      ofs_pend[a] = 1;
      ofs_new_seen[a] = 0;
    end
  endfunction

  function automatic void clear_counter(int address);
    if (address == 'h82) exp_missing = 0;
    if (address == 'h83) exp_repeat = 0;
    if (address == 'h84) begin
      coll_definite = 0;
      coll_possible = 0;
    end
    if (address < 'h80 && (address & 31) == 16) acc_unpaired[address >> 5] = 0;
    if (address == 'h81 || (address < 'h80 && (address & 31) == 17)) begin
      for (int s = 0; s < 4; s++) begin
        miss_min[s] = 0;
        miss_max[s] = 0;
      end
    end
  endfunction

  // A table word read while its outcome is open settles it.
  function automatic void settle_bend(int a, logic [31:0] rdata);
    if (rdata[31:8] !== 24'h0) fail($sformatf("bend word %03h reads %h with upper bits set", a, rdata));
    if (bend_pend[a]) begin
      if (rdata[7:0] === bend_val[a]) bend_pend[a] = 0;
      else if (!bend_old_known[a] || rdata[7:0] === bend_old[a]) begin
        bend_val[a] = rdata[7:0];
        bend_pend[a] = 0;
      end else fail($sformatf("bend word %03h reads %02h, neither %02h nor %02h", a, rdata[7:0], bend_val[a], bend_old[a]));
    end else if (bend_known[a] && rdata[7:0] !== bend_val[a]) begin
      fail($sformatf("bend word %03h reads %02h, expected %02h", a, rdata[7:0], bend_val[a]));
    end else if (!bend_known[a] && !$isunknown(rdata)) begin
      bend_val[a] = rdata[7:0];
      bend_known[a] = 1;
    end
  endfunction

  function automatic void settle_offset(int a, logic [31:0] rdata);
    if (ofs_pend[a]) begin
      if (rdata === ofs_val[a]) ofs_pend[a] = 0;
      else if (!ofs_old_known[a] || rdata === ofs_old[a]) begin
        ofs_val[a] = rdata;
        ofs_pend[a] = 0;
      end else fail($sformatf("offset word %02h reads %h, neither %h nor %h", a, rdata, ofs_val[a], ofs_old[a]));
    end else if (ofs_known[a] && rdata !== ofs_val[a]) begin
      fail($sformatf("offset word %02h reads %h, expected %h", a, rdata, ofs_val[a]));
    end else if (!ofs_known[a] && !$isunknown(rdata)) begin
      ofs_val[a] = rdata;
      ofs_known[a] = 1;
    end
  endfunction

  // A table write that test_mode covers from request to acknowledge is
  // completed but not stored, so the word keeps its old value. One that
  // test_mode covers in part stays open until a read or a stub settles it.
  function automatic bit cfg_dropped(bit completed);
    return completed && cfg_begun_in_test && test_mode === 1'b1;
  endfunction

  function automatic bit cfg_open(bit completed);
    return !completed || cfg_begun_in_test != (test_mode === 1'b1);
  endfunction

  // Completion of an access: commit writes, check reads against the model.
  function automatic void cfg_end(bit we, int address, logic [31:0] data, logic [31:0] rdata, bit completed);
    close_grants();
    if (we) begin
      if (is_window(address)) begin
        if (completed && !cfg_hit_by_rst) begin
          win_now.copy_from(win_next);
          win_unresolved = 0;
        end else begin
          win_unresolved = 1;
        end
        win_pending = 0;
      end else if (address >= 'h400 && address <= 'h7FF) begin
        int a = address - 'h400;
        if (cfg_dropped(completed)) begin
          bend_val[a] = bend_old[a];
          bend_known[a] = bend_old_known[a];
          bend_pend[a] = 0;
        end else if (!cfg_open(completed)) begin
          bend_pend[a] = 0;
        end
      end else if (address >= 'h800 && address <= 'h8FF) begin
        int a = address - 'h800;
        if (cfg_dropped(completed)) begin
          ofs_val[a] = ofs_old[a];
          ofs_known[a] = ofs_old_known[a];
          ofs_pend[a] = 0;
        end else if (!cfg_open(completed)) begin
          ofs_pend[a] = 0;
        end
      end else if (completed && is_counter(address)) begin
        clear_counter(address);
      end
      return;
    end
    if (!completed) return;
    if (is_window(address)) begin
      logic [31:0] now = win_now.read(address);
      logic [31:0] other = win_next.read(address);
      if (win_unresolved && address == win_target) begin
        if (rdata === other) win_now.copy_from(win_next);
        else if (rdata !== now) fail($sformatf("register %04h reads %h, neither %h nor %h", address, rdata, now, other));
        win_unresolved = 0;
      end else if (rdata !== now && !(cfg_hit_by_rst && rdata === win_before_rst.read(address))) begin
        fail($sformatf("register %04h reads %h, expected %h", address, rdata, now));
      end
    end else if (address == 'h80) begin
      if (rdata[31:16] !== 16'h5350 || rdata[15:8] !== 8'h00 || rdata[7:0] < 5 || rdata[7:0] > 7)
        fail($sformatf("identity reads %h", rdata));
    end else if (address >= 'h400 && address <= 'h7FF) begin
      settle_bend(address - 'h400, rdata);
    end else if (address >= 'h800 && address <= 'h8FF) begin
      settle_offset(address - 'h800, rdata);
    end else if (is_counter(address)) begin
      if (rdata[31:16] !== 16'h0) fail($sformatf("counter %04h reads %h with upper bits set", address, rdata));
    end else if (rdata !== 32'h0) begin
      fail($sformatf("unlisted address %04h reads %h", address, rdata));
    end
  endfunction

  task automatic sc_step();
    @(negedge sc_clk);
    #1;
  endtask

  // One four-phase transfer. It gives up when sc_rst_n falls, as a master in
  // the same reset domain would. With early set it raises the request while
  // sc_rst_n is still low and holds it through the release.
  task automatic cfg_access(input bit we, input int address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit done, input bit early = 0);
    int waited = 0;
    done = 0;
    rdata = '0;
    while (!early && (sc_rst_n !== 1'b1 || cfg_ack !== 1'b0)) begin
      sc_step();
      if (++waited > CFG_TIMEOUT) begin
        fail($sformatf("register port stays busy before access %04h", address));
        return;
      end
    end
    cfg_we = we;
    cfg_addr = 16'(address);
    cfg_wdata = data;
    cfg_req = 1;
    cfg_busy = 1;
    cfg_begin(we, address, data);
    waited = 0;
    do begin
      sc_step();
      waited++;
      if (sc_rst_n === 1'b1) early = 0;
      if (sc_rst_n === 1'b0 && !early) begin
        cfg_req = 0;
        cfg_busy = 0;
        cfg_end(we, address, data, '0, 0);
        return;
      end
    end while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for %s %04h", we ? "write" : "read", address));
      cfg_req = 0;
      cfg_busy = 0;
      return;
    end
    rdata = cfg_rdata;
    cfg_req = 0;
    cfg_ack_tail = 1;
    waited = 0;
    do begin
      sc_step();
      waited++;
      if (cfg_ack === 1'b1 && cfg_rdata !== rdata) fail($sformatf("cfg_rdata changed while cfg_ack high (%04h)", address));
    end while (cfg_ack === 1'b1 && sc_rst_n === 1'b1 && waited < CFG_TIMEOUT);
    if (cfg_ack === 1'b1 && sc_rst_n === 1'b1) fail($sformatf("cfg_ack stays high after access %04h", address));
    cfg_ack_tail = 0;
    cfg_busy = 0;
    cfg_end(we, address, data, rdata, 1);
    done = 1;
  endtask

  // Accesses are served one after another by a single process, in the order
  // they were asked for. This keeps one copy of the handshake in the
  // compiled bench.
  typedef struct packed {
    logic        we;
    logic        early;
    logic [15:0] address;
    logic [31:0] data;
  } cfg_cmd_t;

  cfg_cmd_t    cfg_cmds [$];
  int          cfg_issued = 0;
  int          cfg_completed = 0;
  logic [31:0] cfg_result [int];
  bit          cfg_result_done [int];

  task automatic cfg_do(input bit we, input int address, input logic [31:0] data,
                        output logic [31:0] rdata, output bit done, input bit early = 0);
    int ticket = cfg_issued++;
    cfg_cmds.push_back('{we: we, early: early, address: 16'(address), data: data});
    while (cfg_completed <= ticket) @(negedge sc_clk);
    rdata = cfg_result[ticket];
    done = cfg_result_done[ticket];
    cfg_result.delete(ticket);
    cfg_result_done.delete(ticket);
  endtask

  initial begin
    cfg_cmd_t    cmd;
    logic [31:0] rdata;
    bit          done;
    forever begin
      sc_step();
      if (cfg_cmds.size() == 0) continue;
      cmd = cfg_cmds.pop_front();
      cfg_access(cmd.we, int'(cmd.address), cmd.data, rdata, done, cmd.early);
      cfg_result[cfg_completed] = rdata;
      cfg_result_done[cfg_completed] = done;
      cfg_completed++;
    end
  end

  task automatic cfg_write(int address, logic [31:0] data);
    logic [31:0] rdata;
    bit done;
    cfg_do(1, address, data, rdata, done);
  endtask

  task automatic cfg_read(int address, output logic [31:0] rdata);
    bit done;
    cfg_do(0, address, 32'h0, rdata, done);
  endtask

  task automatic read_identity();
    logic [31:0] value;
    cfg_read('h80, value);
    lanes = int'(value[7:0]);
    if (lanes < 5 || lanes > 7) begin
      fail($sformatf("identity gives LANES = %0d", lanes));
      lanes = 6;
    end
    gen.lanes = lanes;
  endtask

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [31:0] counter_value [int];
  int last_collisions = 0;
  int last_drops = 0;
  int last_age = 0;
  int last_queue_drops = 0;

  task automatic wait_quiet();
    int waited = 0;
    while ((send_queue.size() > 0 || beat1_due || hit_queue.size() > 0 || outstanding.size() > 0) && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    repeat (HIT_LAG + 2) @(negedge clk);
    if (outstanding.size() > 0) fail("crossings still outstanding after the drain");
  endtask

  string counter_label;
  bit    counter_drops_only = 0;
  int    counter_asked = 0;
  int    counter_served = 0;

  task automatic check_counters(string when, bit drops_only = 0);
    counter_label = when;
    counter_drops_only = drops_only;
    counter_asked++;
    while (counter_served < counter_asked) @(negedge clk);
  endtask

  initial begin
    forever begin
      while (counter_served == counter_asked) @(negedge clk);
      compare_counters(counter_label, counter_drops_only);
      counter_served++;
    end
  end

  task automatic compare_counters(string when, bit drops_only);
    logic [31:0] value;
    int total_min = 0;
    int total_max = 0;
    int queue_total = 0;
    int queue [4];
    int counted = 0;
    int saturated = 0;
    int age;
    wait_quiet();
    for (int s = 0; s < 4; s++) begin
      if (!drops_only) begin
        cfg_read('h20 * s + 16, value);
        counter_value['h20 * s + 16] = value;
        if (int'(value) != acc_unpaired[s])
          fail($sformatf("%s: slice %0d unpaired seeds %0d, expected %0d", when, s, value, acc_unpaired[s]));
      end
      cfg_read('h20 * s + 17, value);
      counter_value['h20 * s + 17] = value;
      queue[s] = int'(value);
      if (int'(value) > saturate(miss_max[s]))
        fail($sformatf("%s: slice %0d queue drops %0d, but at most %0d stubs missing", when, s, value, miss_max[s]));
      queue_total += int'(value);
      total_min += miss_min[s];
      total_max += miss_max[s];
    end
    cfg_read('h81, value);
    counter_value['h81] = value;
    age = int'(value);

    // Every missing stub is counted once, by its slice queue or by the age
    // limit. A saturated counter only bounds its own share from below.
    for (int s = 0; s < 4; s++) begin
      if (queue[s] == 65535) saturated++;
      else counted += queue[s];
    end
    if (age == 65535) saturated++;
    else counted += age;
    if (saturated == 0 && (counted < total_min || counted > total_max))
      fail($sformatf("%s: %0d drops counted (age %0d), but %0d to %0d stubs missing",
                     when, counted, age, total_min, total_max));
    if (saturated > 0 && counted + 65535 * saturated > total_max)
      fail($sformatf("%s: %0d drops counted and %0d counters saturated (age %0d), but at most %0d stubs missing",
                     when, counted, saturated, age, total_max));
    if (age == 0) begin
      for (int s = 0; s < 4; s++) begin
        if (queue[s] < saturate(miss_min[s]))
          fail($sformatf("%s: slice %0d queue drops %0d without age drops, but at least %0d stubs missing",
                         when, s, queue[s], miss_min[s]));
      end
    end
    if (!drops_allowed && queue_total + age != 0) fail($sformatf("%s: drops counted without overload", when));
    last_drops = queue_total + age;
    last_age = age;
    last_queue_drops = queue_total;
    if (drops_only) begin
      $display("%s: queue drops %0d %0d %0d %0d, age drops %0d, stubs missing %0d to %0d",
               when, queue[0], queue[1], queue[2], queue[3], age, total_min, total_max);
      return;
    end
    cfg_read('h82, value);
    counter_value['h82] = value;
    if (int'(value) != exp_missing) fail($sformatf("%s: missing hit crossings %0d, expected %0d", when, value, exp_missing));
    cfg_read('h83, value);
    counter_value['h83] = value;
    if (int'(value) != exp_repeat) fail($sformatf("%s: repeated hit transfers %0d, expected %0d", when, value, exp_repeat));
    cfg_read('h84, value);
    counter_value['h84] = value;
    if (int'(value) < coll_definite || int'(value) > coll_definite + coll_possible)
      fail($sformatf("%s: hit collisions %0d, expected %0d to %0d", when, value, coll_definite, coll_definite + coll_possible));
    last_collisions = int'(value);
    $display("%s: queue drops %0d, age drops %0d, stubs missing %0d to %0d, hit crossings missing %0d, repeats %0d, collisions %0d",
             when, queue_total, age, total_min, total_max, exp_missing, exp_repeat, last_collisions);
  endtask

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------

  int hit_next = 0;
  bit stream_on = 0;
  bit stream_hits = 1;
  int stream_seeds = 3;
  int stream_match = 60;

  function automatic void queue_transfer(int crossing, int valid_percent = 70, Stimulus source = gen);
    hit_queue.push_back({1'b1, source.hit_beat(crossing & 511, 0, valid_percent)});
    hit_queue.push_back({1'b1, source.hit_beat(crossing & 511, 1, valid_percent)});
  endfunction

  function automatic void queue_crossing(Crossing x, int gap = 0);
    send_queue.push_back(x);
    send_gap.push_back(gap);
  endfunction

  task automatic wait_sent();
    while (send_queue.size() > 0 || beat1_due) @(negedge clk);
  endtask

  task automatic wait_hits_sent();
    while (hit_queue.size() > 0) @(negedge clk);
  endtask

  // One crossing slot: a crossing and, while stream_hits is set, the next
  // hit transfer of the stream.
  task automatic send_slot(Crossing x, int gap = 0, Stimulus source = gen);
    if (stream_hits) begin
      queue_transfer(hit_next, 70, source);
      hit_next = (hit_next + 1) & 511;
    end
    queue_crossing(x, gap);
    while (send_queue.size() > 0) @(negedge clk);
  endtask

  task automatic stream_loop();
    while (stream_on) send_slot(side_gen.random_crossing(stream_seeds, stream_match), 0, side_gen);
  endtask

  task automatic start_hits(int lead);
    hit_next = bx_next;
    for (int k = 0; k < lead; k++) begin
      queue_transfer(hit_next);
      hit_next = (hit_next + 1) & 511;
    end
    wait_hits_sent();
  endtask

  // Bend words of the home regions for bends -1 to 1 and offsets of the hit
  // channels, each bend word with its own code so that a wrong address shows.
  int code_used [256];

  function automatic int fresh_code();
    int code;
    do code = rnd_range(0, 255); while (code_used[code]);
    code_used[code] = 1;
    return code;
  endfunction

  task automatic setup_profile();
    for (int k = 0; k < 256; k++) code_used[k] = 0;
    for (int s = 0; s < 4; s++) begin
      gen.home_region[s] = rnd_range(0, 7);
      gen.hit_channel[s][0] = gen.home_region[s] * 8 + rnd_range(0, 7);
      gen.hit_channel[s][1] = rnd_range(0, 63);
    end
    read_identity();
    for (int s = 0; s < 4; s++) begin
      for (int b = -1; b <= 1; b++) cfg_write('h400 + (s << 8) + (gen.home_region[s] << 5) + (b & 31), 32'(fresh_code()));
    end
    for (int z = 0; z < 4; z++) begin
      for (int k = 0; k < 2; k++) begin
        logic [31:0] word = rnd();
        word[9:0] = 10'(rnd_range(-40, 60));
        cfg_write('h800 + (z << 6) + gen.hit_channel[z][k], word);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Cases from the reference model
  // ---------------------------------------------------------------------------

  logic [147:0] case_clu [2048];
  logic [127:0] case_hit [512];
  logic [47:0]  case_cfg [256];
  logic [55:0]  case_exp [4096];
  logic [31:0]  case_head [4];
  int           case_crossings = 0;
  int           case_first = 0;
  int           case_lead = 0;
  int           case_writes = 0;

  task automatic load_case(string name);
    string base = {"tests/cases/", name};
    // Fill values that no case file holds show a file that is missing or short.
    for (int k = 0; k < 4; k++) case_head[k] = '0;
    for (int k = 0; k < 256; k++) case_cfg[k] = '1;
    for (int k = 0; k < 2048; k++) case_clu[k] = '1;
    for (int k = 0; k < 512; k++) case_hit[k] = '1;
    for (int k = 0; k < 4096; k++) case_exp[k] = '0;
    $readmemh({base, "_head.hex"}, case_head);
    $readmemh({base, "_cfg.hex"}, case_cfg);
    $readmemh({base, "_clu.hex"}, case_clu);
    $readmemh({base, "_hit.hex"}, case_hit);
    $readmemh($sformatf("%s_exp%0d.hex", base, lanes), case_exp);
    case_crossings = int'(case_head[0]);
    case_first = int'(case_head[1]);
    case_lead = int'(case_head[2]);
    case_writes = int'(case_head[3]);
    if (case_crossings == 0 || case_crossings > 256 || case_writes > 256
        || case_clu[case_crossings * 8 - 1][147:145] != 0 || case_hit[case_crossings * 2 - 1] === '1
        || (case_writes > 0 && case_cfg[case_writes - 1] === '1)) begin
      fail($sformatf("case %s cannot be read in full", name));
      case_crossings = 0;
    end
  endtask

  function automatic Crossing case_crossing(int index);
    Crossing x = new();
    for (int s = 0; s < 4; s++) begin
      logic [147:0] beat0 = case_clu[index * 8 + s * 2];
      logic [147:0] beat1 = case_clu[index * 8 + s * 2 + 1];
      x.v0[s] = beat0[144];
      x.d0[s] = beat0[143:0];
      x.v1[s] = beat1[144];
      x.d1[s] = beat1[143:0];
    end
    return x;
  endfunction

  function automatic void queue_case_transfer(int index, int crossing);
    for (int beat = 0; beat < 2; beat++) begin
      logic [127:0] data = case_hit[index * 2 + beat];
      for (int k = 0; k < 4; k++) data[32*k + 22 +: 9] = 9'(crossing);
      hit_queue.push_back({1'b1, data});
    end
  endfunction

  // The bench's own expectation of every case crossing, with the case's
  // tables and its hits taken as fresh, must equal the model's.
  task automatic model_check(string name);
    WindowSet    ws = new();
    logic [7:0]  bend [1024];
    bit          bend_set [1024];
    logic [31:0] offset [256];
    bit          offset_set [256];
    int          line = 0;
    int          total = 0;
    int          unpaired [4];
    int          model_unpaired [4];
    int          errors_before = errors;
    ws.defaults();
    for (int a = 0; a < 1024; a++) bend_set[a] = 0;
    for (int a = 0; a < 256; a++) offset_set[a] = 0;
    for (int s = 0; s < 4; s++) unpaired[s] = 0;
    for (int k = 0; k < case_writes; k++) begin
      int address = int'(case_cfg[k][47:32]);
      if (is_window(address)) ws.write(address, case_cfg[k][31:0]);
      if (address >= 'h400 && address <= 'h7FF) begin
        bend[address - 'h400] = case_cfg[k][7:0];
        bend_set[address - 'h400] = 1;
      end
      if (address >= 'h800 && address <= 'h8FF) begin
        offset[address - 'h800] = case_cfg[k][31:0];
        offset_set[address - 'h800] = 1;
      end
    end
    for (int i = 0; i < case_crossings; i++) begin
      Crossing      x = case_crossing(i);
      logic [127:0] words = transfer_words(case_hit[2 * i], case_hit[2 * i + 1]);
      logic [39:0]  mine [$];
      x.bx = (case_first + i) & 511;
      pair_crossing(x, 0, ws, lanes);
      for (int s = 0; s < 4; s++) unpaired[s] += x.unpaired[s];
      foreach (x.stubs0[j]) begin
        raw_t        r = x.stubs0[j];
        int          s = int'(r.slice);
        int          a = bend_address(r);
        logic [7:0]  flags = 0;
        logic [7:0]  code = 0;
        logic [8:0]  time_field = 0;
        if (bend_set[a]) code = bend[a];
        else flags[0] = 1;
        if (nearest_hit(s, int'(r.pos), words[32*s +: 32], words[32*adjacent_zone(s, int'(r.pos)) +: 32])) begin
          int o = (near_zone << 6) | near_channel;
          if (offset_set[o]) time_field = corrected(offset[o], near_time);
          else flags[1] = 1;
        end
        mine.push_back({flags, 4'(x.bx), r.slice, r.pos, code, time_field});
      end
      while (line < 4096 && !$isunknown(case_exp[line]) && int'(case_exp[line][55:40]) == i) begin
        logic [39:0] theirs = case_exp[line][39:0];
        int found = -1;
        foreach (mine[j]) if (found < 0 && mine[j] === theirs) found = j;
        if (found < 0) fail($sformatf("%s crossing %0d: model stub %h not expected by the bench", name, i, theirs));
        else mine.delete(found);
        line++;
        total++;
      end
      foreach (mine[j]) fail($sformatf("%s crossing %0d: bench stub %h not in the model", name, i, mine[j]));
    end
    for (int s = 0; s < 4; s++) model_unpaired[s] = -1;
    while (line < 4096 && !$isunknown(case_exp[line]) && case_exp[line][55:40] == 16'hFFFE) begin
      model_unpaired[int'(case_exp[line][35:32])] = int'(case_exp[line][31:0]);
      line++;
    end
    if (line >= 4096 || case_exp[line] !== {56{1'b1}}) fail($sformatf("%s: expected stubs end at line %0d without the end mark", name, line));
    for (int s = 0; s < 4; s++) begin
      if (model_unpaired[s] != unpaired[s]) fail($sformatf("%s: slice %0d unpaired %0d, model %0d", name, s, unpaired[s], model_unpaired[s]));
    end
    if (errors == errors_before)
      $display("%s: model and bench agree on %0d crossings, %0d stubs (LANES %0d)", name, case_crossings, total, lanes);
    if (case_crossings == 0) fail($sformatf("%s: no case crossing checked against the model", name));
  endtask

  task automatic case_config(int from, int count);
    for (int k = from; k < from + count && k < case_writes; k++)
      cfg_write(int'(case_cfg[k][47:32]), case_cfg[k][31:0]);
  endtask

  // ---------------------------------------------------------------------------
  // Test: workload
  // ---------------------------------------------------------------------------

  // The case's crossings are replayed in laps of 256, so a crossing keeps
  // its tag from lap to lap.
  int replayed = 0;

  task automatic replay_case(int count);
    repeat (count) begin
      queue_case_transfer((replayed + case_lead) % case_crossings, (case_first + replayed + case_lead) & 511);
      queue_crossing(case_crossing(replayed % case_crossings));
      replayed++;
      while (send_queue.size() > 0) @(negedge clk);
    end
  endtask

  task automatic test_workload();
    longint from_cycle;
    longint to_cycle;
    bit     config_done = 0;
    int     rate;
    read_identity();
    load_case("workload");
    model_check("workload");
    if (case_crossings == 0) return;
    drops_allowed = 1;
    bx_next = case_first;
    for (int k = 0; k < case_lead; k++) queue_case_transfer(k, (case_first + k) & 511);
    wait_hits_sent();
    fork
      while (!config_done) replay_case(1);
      begin
        case_config(0, case_writes);
        config_done = 1;
      end
    join
    from_cycle = cycle;
    rate_stubs = 0;
    rate_on = 1;
    replay_case(case_crossings * 4);
    rate_on = 0;
    to_cycle = cycle;
    rate = int'((longint'(rate_stubs) * 100) / (2 * (to_cycle - from_cycle)));
    $display("workload: %0d stubs in %0d saturated cycles", rate_stubs, to_cycle - from_cycle);
    $display("FIGURE stub_rate_pct %0d", rate);
    $display("FIGURE saturated_from_ns %0d", longint'(real'(from_cycle) * period_ns));
    $display("FIGURE saturated_to_ns %0d", longint'(real'(to_cycle) * period_ns));
    check_counters("workload");
    if (last_drops == 0) fail("workload: oversubscribed traffic without a single drop");
  endtask

  // ---------------------------------------------------------------------------
  // Test: latency
  // ---------------------------------------------------------------------------

  int lane_worst [2][8];
  int slice_worst [4];

  // Each stub's latency into the tables by lane, group and slice
  function automatic void note_lanes(Crossing x);
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 12; i++) begin
        int latency = x.seed_latency[s][i];
        int group = i < lanes ? 0 : 1;
        int lane = i - group * lanes;
        if (latency == 0) continue;
        if (latency > lane_worst[group][lane]) lane_worst[group][lane] = latency;
        if (latency > slice_worst[s]) slice_worst[s] = latency;
      end
    end
  endfunction

  function automatic int crossing_latency(string label, Crossing x);
    int latency = int'(x.last_out + 1 - x.t0);
    if (x.last_out == 0) fail($sformatf("latency: no stub of %s", label));
    $display("latency: %s, %0d cycles", label, latency);
    return latency;
  endfunction

  task automatic latency_run(string label, Crossing x, output int latency);
    send_slot(x, 40);
    repeat (30) @(negedge clk);
    latency = crossing_latency(label, x);
    note_lanes(x);
  endtask

  task automatic latency_case(string label, int slice_of [4], int seed_of [4], int count, output int latency);
    latency_run(label, gen.lone_stubs(slice_of, seed_of, count), latency);
  endtask

  // Bend words of the edge pairs, region 0 on the left and 7 on the right
  task automatic edge_codes();
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        if (s > 0) cfg_write('h400 + (s << 8) + ((-1 - 2 * k) & 31), 32'(fresh_code()));
        if (s < 3) cfg_write('h400 + (s << 8) + (7 << 5) + 1 + 2 * k, 32'(fresh_code()));
      end
    end
  endtask

  int table_trials = 0;
  int table_delayed = 0;

  // The request rises one sc_clk period after the alignment edge, about
  // eight cycles, and beat 0 follows that edge by delay + 1 cycles. Taking
  // a merger cycle that the crossing needs is contention, which may cost
  // that cycle and no more.
  task automatic latency_table_case(bit write, int delay, int alone [4], output int latency, output int offset);
    int          slices [4];
    int          seeds [4];
    int          s = table_trials % 4;
    int          bend_word = 'h400 + (s << 8) + (gen.home_region[s] << 5);
    int          offset_word = 'h800 + (s << 6) + gen.hit_channel[s][0];
    string       access = write ? "offset table write" : "bend table read";
    longint      request_cycle = 0;
    logic [31:0] value;
    Crossing     x;
    for (int k = 0; k < 4; k++) begin
      slices[k] = s;
      seeds[k] = lanes + k;
    end
    x = gen.lone_stubs(slices, seeds, 4);
    repeat (40) @(negedge clk);
    @(negedge sc_clk);
    #2;
    fork
      if (write) cfg_write(offset_word, ofs_val[offset_word - 'h800]);
      else cfg_read(bend_word, value);
      begin
        @(posedge cfg_req);
        request_cycle = cycle;
      end
      begin
        repeat (delay) @(negedge clk);
        send_slot(x, 0);
        repeat (30) @(negedge clk);
      end
    join
    offset = int'(request_cycle - x.t0);
    latency = crossing_latency($sformatf("%s, request %0d cycles from beat 0, seeds LANES to LANES+3 of slice %0d",
                                         access, offset, s), x);
    table_trials++;
    if (latency > alone[s]) table_delayed++;
    if (latency > alone[s] + 1)
      fail($sformatf("latency: a table access delays slice %0d stubs by %0d cycles", s, latency - alone[s]));
  endtask

  task automatic test_latency();
    int worst_one = 0;
    int worst_spread = 0;
    int worst_edge = 0;
    int worst_table = 0;
    int latency;
    int offset;
    bit offset_seen [13];
    int alone [4];
    int free_max;
    int paired;
    int slices [4];
    int seeds [4];
    for (int j = 0; j < 8; j++) begin
      lane_worst[0][j] = 0;
      lane_worst[1][j] = 0;
    end
    for (int s = 0; s < 4; s++) slice_worst[s] = 0;
    setup_profile();
    edge_codes();
    paired = 2 * lanes > 12 ? 12 : 2 * lanes;
    start_hits(2);

    // Worst case in each slice
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        slices[k] = s;
        seeds[k] = lanes + k;
      end
      latency_case($sformatf("seeds LANES to LANES+3 of slice %0d", s), slices, seeds, 4, alone[s]);
      if (alone[s] > worst_one) worst_one = alone[s];
    end
    for (int k = 0; k < 4; k++) begin
      slices[k] = k;
      seeds[k] = lanes + k;
    end
    latency_case("seeds LANES to LANES+3 over four slices", slices, seeds, 4, worst_spread);

    // Every paired seed of every slice, four at a time
    for (int s = 0; s < 4; s++) begin
      for (int first = 0; first < paired; first += 4) begin
        int count = paired - first < 4 ? paired - first : 4;
        for (int k = 0; k < count; k++) begin
          slices[k] = s;
          seeds[k] = first + k;
        end
        latency_case($sformatf("seeds %0d to %0d of slice %0d", first, first + count - 1, s), slices, seeds, count, latency);
      end
    end
    slices[0] = 3;
    seeds[0] = paired - 1;
    latency_case("last paired seed of slice 3 alone", slices, seeds, 1, latency);
    slices[0] = 0;
    seeds[0] = 0;
    latency_case("seed 0 of slice 0 alone", slices, seeds, 1, latency);
    for (int k = 0; k < 4; k++) begin
      slices[k] = k / 2;
      seeds[k] = lanes + 2 * lanes / 3 + k % 2 - 2;
    end
    latency_case("two group B stubs in each of two slices", slices, seeds, 4, latency);

    // Edge pairs
    for (int s = 0; s < 4; s++) begin
      Crossing x = gen.edge_stubs(s);
      latency_run($sformatf("seeds LANES to LANES+3 of slice %0d paired across its edges", s), x, latency);
      if (latency > worst_edge) worst_edge = latency;
      if (x.stubs0.size() != 4) fail($sformatf("latency: %0d of the edge seeds of slice %0d pair", x.stubs0.size(), s));
    end
    for (int n = 0; n < 24; n++) send_slot(gen.random_crossing(1, 80), 24);
    repeat (30) @(negedge clk);
    free_max = latency_max;

    // Table reads and writes in flight, the request from 6 cycles before
    // to 6 after beat 0, each offset tried until the two clocks' phases
    // give it
    for (int write = 0; write < 2; write++) begin
      for (int k = 0; k < 13; k++) offset_seen[k] = 0;
      for (int target = -6; target <= 6; target++) begin
        int delay = 7 - target;
        for (int tries = 0; tries < 4 && !offset_seen[target + 6]; tries++) begin
          latency_table_case(write == 1, delay, alone, latency, offset);
          if (latency > worst_table) worst_table = latency;
          if (offset >= -6 && offset <= 6) offset_seen[offset + 6] = 1;
          delay += offset - target;
          if (delay < 0) delay = 0;
        end
        if (!offset_seen[target + 6])
          fail($sformatf("latency: no table %s with its request %0d cycles from beat 0", write ? "write" : "read", target));
      end
    end

    for (int j = 0; j < lanes; j++) begin
      if (lanes + j < 12) $display("latency: lane %0d, group A %0d, group B %0d cycles", j, lane_worst[0][j], lane_worst[1][j]);
      else $display("latency: lane %0d, group A %0d cycles, no seed in group B", j, lane_worst[0][j]);
      if (lane_worst[0][j] == 0 || (lanes + j < 12 && lane_worst[1][j] == 0))
        fail($sformatf("latency: lane %0d has a seed group without a stub", j));
    end
    for (int s = 0; s < 4; s++) begin
      $display("latency: slice %0d, %0d cycles", s, slice_worst[s]);
      if (slice_worst[s] == 0) fail($sformatf("latency: no stub of slice %0d", s));
    end
    $display("latency: worst case of one slice %0d, spread over four slices %0d, edge pairs %0d",
             worst_one, worst_spread, worst_edge);
    $display("latency: table access in flight %0d, %0d of %0d crossings lost a merger cycle to it",
             worst_table, table_delayed, table_trials);
    $display("FIGURE latency_cycles %0d", free_max);
    if (free_max > LATENCY_LIMIT) fail($sformatf("latency %0d cycles exceeds %0d", free_max, LATENCY_LIMIT));
    if (worst_spread > worst_one) fail("spreading the four stubs over four slices ends later than one slice");
    check_counters("latency");
  endtask

  // ---------------------------------------------------------------------------
  // Test: resets
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] narrow_window();
    int low = rnd_range(-1, 1);
    int high = rnd_range(low, 1);
    return {19'h0, 5'(high), 3'h0, 5'(low)};
  endfunction

  task automatic check_window(int address);
    logic [31:0] value;
    cfg_read(address, value);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int          written [$];
    int          offsets [4] = '{0, -1, 0, 1};
    setup_profile();
    drops_allowed = 0;
    stream_seeds = 2;
    stream_match = 70;
    start_hits(2);
    stream_on = 1;
    fork
      stream_loop();
      begin
        // rst_n alone in mid-traffic, first crossing at edge 2, 3 or 4 after release
        foreach (offsets[k]) begin
          int s;
          repeat (20 + k) @(negedge clk);
          reset_clk(8, offsets[k]);
          s = rnd_range(0, 3);
          check_window('h20 * s + rnd_range(0, 7));
        end

        // sc_rst_n alone in each cycle of a window write, read back during or right after it
        for (int k = 0; k < 8; k++) begin
          int          s = rnd_range(0, 3);
          int          address = 'h20 * s + gen.home_region[s];
          logic [31:0] rdata;
          bit          done;
          fork
            cfg_do(1, address, narrow_window(), rdata, done);
            begin
              sc_step();
              repeat (k) @(negedge sc_clk);
              reset_sc(8);
            end
            begin
              if (k % 2 == 0) begin
                while (sc_rst_n !== 1'b0) @(negedge sc_clk);
                repeat (4) @(negedge sc_clk);
                while (cfg_busy) @(negedge sc_clk);
                cfg_do(0, address, 0, rdata, done, 1);
              end
            end
          join
          if (k % 2 == 1) cfg_read(address, value);
          check_window(address ^ 1);
        end

        // rst_n in each of the first 24 cycles of a bend table write, where
        // the clk side carries it out, then in every fourth cycle of the
        // acknowledge
        for (int k = 0; k < 48; k += k < 24 ? 1 : 4) begin
          int          s = rnd_range(0, 3);
          int          address = 'h400 + (s << 8) + (gen.home_region[s] << 5) + rnd_range(0, 1);
          logic [31:0] rdata;
          bit          done;
          fork
            cfg_do(1, address, 32'(fresh_code()), rdata, done);
            begin
              while (cfg_req !== 1'b1) @(negedge clk);
              repeat (k) @(negedge clk);
              reset_clk(8, k % 4 == 0 ? 0 : 1);
            end
          join
          cfg_read(address, value);
          if (!bend_known[address - 'h400] || value[7:0] !== bend_val[address - 'h400] || bend_pend[address - 'h400])
            fail($sformatf("bend word %03h after a reset in cycle %0d of its write", address - 'h400, k));
          written.push_back(address);
        end
        foreach (written[k]) cfg_read(written[k] ^ 1, value);

        // both resets together in every cycle of a window write, with a read
        // raised during the reset
        for (int k = 0; k < 8; k++) begin
          int          s = rnd_range(0, 3);
          int          address = 'h20 * s + gen.home_region[s];
          logic [31:0] rdata;
          bit          done;
          fork
            cfg_do(1, address, narrow_window(), rdata, done);
            begin
              sc_step();
              repeat (k) @(negedge sc_clk);
              reset_both(8, k % 2);
            end
            begin
              while (sc_rst_n !== 1'b0) @(negedge sc_clk);
              repeat (4) @(negedge sc_clk);
              while (cfg_busy) @(negedge sc_clk);
              cfg_do(0, address, 0, rdata, done, 1);
            end
          join
          check_window(address ^ 1);
        end
        stream_on = 0;
      end
    join
    check_counters("resets");
  endtask

  // ---------------------------------------------------------------------------
  // Test: tables
  // ---------------------------------------------------------------------------

  task automatic test_tables();
    logic [31:0] value;
    setup_profile();
    drops_allowed = 1;
    stream_seeds = 5;
    stream_match = 75;
    start_hits(3);
    stream_on = 1;
    fork
      stream_loop();
      begin
        for (int n = 0; n < 5; n++) begin
          int s = rnd_range(0, 3);
          int bend_word = 'h400 + (s << 8) + (gen.home_region[s] << 5) + (rnd_range(-1, 1) & 31);
          int z = rnd_range(0, 3);
          int offset_word = 'h800 + (z << 6) + gen.hit_channel[z][rnd_range(0, 1)];
          logic [31:0] offset = rnd();
          int cut_slice;
          offset[9:0] = 10'(rnd_range(-60, 80));
          cfg_write(bend_word, 32'(fresh_code()));
          cfg_read(bend_word, value);
          cfg_write(offset_word, offset);
          cfg_read(offset_word, value);
          cfg_write('h20 * s + gen.home_region[s], narrow_window());
          cfg_read('h20 * s + gen.home_region[s], value);
          cut_slice = rnd_range(0, 3);
          cfg_write('h20 * cut_slice + 8, rnd_range(1, 7));
          cfg_read('h20 * s + 8, value);
        end
        stream_on = 0;
      end
    join
    check_counters("tables");
  endtask

  // ---------------------------------------------------------------------------
  // Test: hits
  // ---------------------------------------------------------------------------

  task automatic send_slots(int count);
    for (int n = 0; n < count; n++) send_slot(gen.random_crossing(stream_seeds, stream_match));
  endtask

  task automatic idle_slots(int count);
    for (int n = 0; n < count; n++) begin
      if (stream_hits) begin
        queue_transfer(hit_next);
        hit_next = (hit_next + 1) & 511;
      end
      repeat (2) @(negedge clk);
    end
  endtask

  task automatic test_hits();
    setup_profile();
    drops_allowed = 0;
    stream_seeds = 2;
    stream_match = 70;

    // transfers 100 crossings early, over more than a lap of the buffers
    hit_next = (bx_next + 100) & 511;
    send_slots(560);

    // late transfers, then the lead rebuilt while no clusters come
    stream_hits = 0;
    send_slots(110);
    stream_hits = 1;
    send_slots(20);
    idle_slots(40);
    send_slots(20);

    // missing transfers, whose stubs read the previous lap
    hit_next = (hit_next + 3) & 511;
    send_slots(10);
    hit_next = (hit_next + 1) & 511;
    send_slots(10);

    // a repeat of the last transfer is rewritten, an old one is dropped,
    // and a lone beat 0 is never written
    queue_transfer((hit_next - 1) & 511);
    queue_transfer((hit_next - 6) & 511);
    hit_queue.push_back({1'b1, gen.hit_beat((hit_next - 4) & 511, 0, 100)});
    hit_queue.push_back({1'b0, 128'h0});
    hit_queue.push_back({1'b1, gen.hit_beat((hit_next - 3) & 511, 0, 100)});
    send_slots(40);

    check_counters("hits before reset");

    // rst_n with valid words in every buffer. No crossing older than the
    // first transfer after it may find a hit.
    fork
      reset_clk(8);
      send_slots(60);
    join

    // freshness bound, fresh at a lead of 411 crossings and stale at 412
    while (((hit_next - 1 - bx_next) & 511) < 411) idle_slots(1);
    wait_hits_sent();
    stream_hits = 0;
    for (int n = 0; n < 3; n++) begin
      int lead = (hit_next - 1 - bx_next) & 511;
      $display("hits: crossing %0d with the hits %0d crossings ahead", bx_next, lead);
      if (lead != 411 + n % 2) fail("hits: freshness bound not reached");
      queue_crossing(gen.random_crossing(4, 90));
      wait_sent();
      repeat (30) @(negedge clk);
      if (n == 0) begin
        stream_hits = 1;
        idle_slots(2);
        wait_hits_sent();
        stream_hits = 0;
      end
    end
    check_counters("hits");
  endtask

  // ---------------------------------------------------------------------------
  // Test: edges
  // ---------------------------------------------------------------------------

  task automatic test_edges();
    read_identity();
    load_case("edges");
    model_check("edges");
    if (case_crossings == 0) return;
    case_config(0, case_writes);
    drops_allowed = 0;
    bx_next = case_first;
    for (int k = 0; k < case_lead; k++) queue_case_transfer(k, (case_first + k) & 511);
    wait_hits_sent();
    for (int n = 0; n < case_crossings; n++) begin
      if (n + case_lead < case_crossings) queue_case_transfer(n + case_lead, (case_first + n + case_lead) & 511);
      queue_crossing(case_crossing(n), 6);
      while (send_queue.size() > 0) @(negedge clk);
    end
    check_counters("edges");
  endtask

  // ---------------------------------------------------------------------------
  // Test: overload
  // ---------------------------------------------------------------------------

  task automatic test_overload();
    logic [31:0] value;
    int          addresses [$] = '{'h80, 'h85, 'h09, 'h3F, 'h100, 'h3FF, 'h900, 'hFFFF};
    int          counters [$] = '{'h10, 'h11, 'h30, 'h31, 'h50, 'h51, 'h70, 'h71, 'h81, 'h82, 'h83, 'h84};
    setup_profile();
    foreach (counters[k]) begin
      cfg_read(counters[k], value);
      if (value !== 32'h0) fail($sformatf("counter %04h reads %h after reset", counters[k], value));
    end
    foreach (addresses[k]) cfg_read(addresses[k], value);
    cfg_write('h85, 32'hFFFFFFFF);
    cfg_write('h0A, 32'hFFFFFFFF);
    cfg_write('h80, 32'h0);
    cfg_read('h85, value);
    cfg_read('h0A, value);
    cfg_read('h80, value);
    cfg_write('h25, 32'hFFFFFFFF);
    cfg_read('h25, value);
    cfg_write('h25, 32'h0718);
    start_hits(2);

    // queue overflow alone, with no later crossing to age the backlog
    drops_allowed = 1;
    check_drop_order = 1;
    for (int n = 0; n < 4; n++) send_slot(gen.full_slices(0, 0));
    repeat (80) @(negedge clk);
    check_counters("queue overflow");
    if (last_queue_drops == 0) fail("queue overflow: no queue drop");
    if (last_age != 0) fail("queue overflow: age drops without an ageing backlog");
    check_drop_order = 0;

    // sustained overload on every slice, with a skipped and a repeated hit transfer
    for (int n = 0; n < 40; n++) begin
      if (n == 10) hit_next = (hit_next + 2) & 511;
      if (n == 20) queue_transfer((hit_next - 1) & 511);
      send_slot(gen.full_slices(0, 3));
    end
    check_counters("overload");
    if (last_age == 0) fail("overload: no age drop");

    // a write clears its own counter and no other
    for (int half = 0; half < 2; half++) begin
      foreach (counters[k]) if (k % 2 == half) cfg_write(counters[k], rnd());
      foreach (counters[k]) begin
        logic [31:0] expected = k % 2 <= half ? 32'h0 : counter_value[counters[k]];
        if (k % 2 < half) continue;
        cfg_read(counters[k], value);
        if (value !== expected) fail($sformatf("counter %04h reads %h, expected %h after clearing writes", counters[k], value, expected));
      end
    end
    cfg_read('h80, value);
    register_sweep();
    window_reads();
  endtask

  // Every window and width cut gets its own value, and across the slices
  // every implemented bit is seen both high and low. Writes to every
  // unlisted address follow, set every data bit, and must change nothing.
  task automatic register_sweep();
    logic [31:0] value;
    int          cuts [4] = '{7, 0, 5, 2};
    int          tables [$];
    int          unlisted [$] = '{'h85, 'h86, 'h87, 'h88, 'h9F, 'hA0, 'hFF, 'h100, 'h200, 'h3FF, 'h900, 'h9FF,
                                  'h1000, 'h2000, 'h4000, 'h8000, 'hFFFF, 'h1080, 'h1010};
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < 8; r++) begin
        logic [4:0] low = 5'(r | (((r ^ s) & 3) << 3));
        cfg_write('h20 * s + r, {19'h7FFFF, ~low, 3'h7, low});
      end
      cfg_write('h20 * s + 8, 32'hFFFFFFF8 | 32'(cuts[s]));
    end

    for (int s = 0; s < 4; s++) begin
      for (int r = 9; r < 32; r++) begin
        if (r == 16 || r == 17) continue;
        cfg_write('h20 * s + r, r % 2 == 0 ? 32'hFFFFFFFF : 32'h0000FFFF);
        cfg_read('h20 * s + r, value);
      end
    end

    // Aliases of table words that the profile wrote
    tables.push_back('h400 + (1 << 8) + (gen.home_region[1] << 5));
    tables.push_back('h800 + (2 << 6) + gen.hit_channel[2][0]);
    foreach (tables[k]) begin
      unlisted.push_back(tables[k] | 'h1000);
      unlisted.push_back(tables[k] | 'h8000);
    end
    foreach (unlisted[k]) begin
      cfg_write(unlisted[k], 32'hFFFFFFFF);
      cfg_read(unlisted[k], value);
    end
    cfg_write('h80, 32'hFFFFFFFF);
    cfg_read('h80, value);

    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r <= 8; r++) cfg_read('h20 * s + r, value);
    end
    foreach (tables[k]) cfg_read(tables[k], value);
  endtask

  function automatic logic [31:0] random_window();
    int low = rnd_range(-12, 0);
    int high = rnd_range(0, 12);
    return {19'h0, 5'(high), 3'h0, 5'(low)};
  endfunction

  // Every window is read right after a write of other data to its slice,
  // with the complement of its value on cfg_wdata, which a read must
  // ignore. Crossings with a seed in every region then show each window at
  // work, and every window is read once more.
  task automatic window_reads();
    logic [31:0] value;
    logic [31:0] expected;
    bit          done;
    int          stubs = 0;
    int          seen = stubs_seen;
    drops_allowed = 0;
    for (int s = 0; s < 4; s++) begin
      cfg_write('h20 * s + 8, 32'h7);
      for (int r = 0; r < 8; r++) cfg_write('h20 * s + r, random_window());
    end

    // Reads after writes of other data. An even window is read after a
    // write to the next one, which is read next and not written again. An
    // odd one is read after a write that keeps the width cut at 7 and
    // differs from the window in every other bit.
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < 8; r++) begin
        expected = win_now.read('h20 * s + r);
        if (r % 2 == 0) cfg_write('h20 * s + r + 1, random_window());
        else cfg_write('h20 * s + 8, ~expected | 32'h7);
        cfg_do(0, 'h20 * s + r, ~expected, value, done);
      end
    end

    // Windows at work
    for (int n = 0; n < 24; n++) begin
      Crossing x = gen.region_crossing();
      send_slot(x, idle_after(stubs));
      stubs = x.stubs0.size();
    end
    check_counters("window reads");
    $display("window reads: %0d stubs checked", stubs_seen - seen);

    // Windows read again
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r <= 8; r++) cfg_read('h20 * s + r, value);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test: pairing
  // ---------------------------------------------------------------------------

  task automatic test_pairing();
    int early;
    setup_profile();
    drops_allowed = 0;
    start_hits(2);
    for (int n = 0; n < 300; n++) begin
      if (n == 40 || n == 260) window_latency_max = 0;
      if (n == 140) early = window_latency_max;
      send_slot(gen.exact_crossing(n % 2 == 0 ? 3 : 5, n / 2));
    end
    wait_sent();
    repeat (20) @(negedge clk);
    $display("pairing: latency %0d cycles early in the window, %0d late", early, window_latency_max);
    if (window_latency_max > early + 2) fail($sformatf("pairing: backlog grows (latency %0d then %0d)", early, window_latency_max));

    // Near ties between own words
    for (int s = 0; s < 4; s++) begin
      cfg_write('h20 * s + gen.home_region[s], {19'h0, 5'd4, 3'h0, 5'h1C});
      for (int b = -4; b <= 4; b++) begin
        if (b < -1 || b > 1) cfg_write('h400 + (s << 8) + (gen.home_region[s] << 5) + (b & 31), 32'(fresh_code()));
      end
    end
    for (int n = 0; n < 144; n++) send_slot(gen.tie_crossing(n), idle_after(24));
    check_counters("pairing");
  endtask

  // ---------------------------------------------------------------------------
  // Test: collide
  // ---------------------------------------------------------------------------

  function automatic void queue_collide_transfer(int crossing, int raw);
    logic [127:0] beat0 = '0;
    logic [127:0] beat1 = '0;
    beat0[95:64] = {1'b1, 9'(crossing), 2'd1, 6'd20, 5'd0, 9'(raw)};
    beat0[31:0] = {1'b0, 9'(crossing), 2'd0, 6'd0, 5'd0, 9'd0};
    beat1[31:0] = {1'b0, 9'(crossing), 2'd2, 6'd0, 5'd0, 9'd0};
    hit_queue.push_back({1'b1, beat0});
    hit_queue.push_back({1'b1, beat1});
  endfunction

  task automatic test_collide();
    logic [31:0] value;
    read_identity();
    cfg_write('h543, 32'h5A);
    cfg_write('h854, 32'h10);
    drops_allowed = 1;
    hit_next = bx_next;
    for (int k = 0; k < 2; k++) begin
      queue_collide_transfer(hit_next, rnd_range(20, 200));
      hit_next = (hit_next + 1) & 511;
    end
    stream_on = 1;
    fork
      begin
        while (stream_on) begin
          queue_collide_transfer(hit_next, side_gen.pick(20, 200));
          hit_next = (hit_next + 1) & 511;
          queue_crossing(side_gen.collide_crossing());
          while (send_queue.size() > 0) @(negedge clk);
        end
      end
      begin
        for (int n = 0; n < 6; n++) begin
          logic [31:0] offset;
          cfg_write('h543, 32'(fresh_code()));
          offset = rnd();
          offset[9:0] = 10'(rnd_range(-20, 50));
          cfg_write('h854, offset);
        end
        cfg_read('h543, value);
        cfg_read('h854, value);
        stream_on = 0;
      end
    join
    check_counters("table writes against lane 0");

    // repeated transfers of one crossing while its stubs read the word
    bx_next = hit_next;
    for (int k = 0; k < 10; k++) begin
      int      c = bx_next;
      Crossing x = gen.collide_crossing();
      queue_collide_transfer(c, 60);
      wait_hits_sent();
      repeat (4) @(negedge clk);
      queue_crossing(x);
      repeat (k) @(negedge clk);
      for (int r = 0; r < 9; r++) queue_collide_transfer(c, r % 2 == 0 ? 90 : 60);
      wait_sent();
      wait_hits_sent();
      repeat (30) @(negedge clk);
    end
    check_counters("hit rewrites against reads");
    if (last_collisions == 0) fail("no hit collision provoked");
  endtask

  // ---------------------------------------------------------------------------
  // Test: boundary
  // ---------------------------------------------------------------------------

  // Every bend word of the edge regions gets its own code, so a wrong raw
  // bend shows at the port. Region 0 of slice 0 and region 7 of slice 3
  // have no neighbour and keep their words unwritten.
  task automatic edge_tables();
    for (int k = 0; k < 256; k++) code_used[k] = 0;
    for (int s = 0; s < 4; s++) begin
      for (int region = 0; region < 8; region += 7) begin
        if ((s == 0 && region == 0) || (s == 3 && region == 7)) continue;
        for (int b = 0; b < 32; b++) cfg_write('h400 + (s << 8) + (region << 5) + b, 32'(fresh_code()));
      end
    end
  endtask

  bit edge_writes_on = 0;

  task automatic edge_window_writes();
    while (edge_writes_on) begin
      int s = side_gen.pick(0, 3);
      int choice = side_gen.pick(0, 9);
      if (choice < 4) cfg_write('h20 * s, side_gen.edge_window());
      else if (choice < 8) cfg_write('h20 * s + 7, side_gen.edge_window());
      else if (choice < 9) begin
        int region = side_gen.pick(1, 6);
        cfg_write('h20 * s + region, side_gen.edge_window());
      end else cfg_write('h20 * s + 8, side_gen.pick(3, 7));
    end
  endtask

  // Idle cycles after a crossing with this many stubs keep the merger
  // ahead of the slices, so that no stub is dropped.
  function automatic int idle_after(int stubs);
    return stubs > 4 ? (stubs - 3) / 2 + 1 : 0;
  endfunction

  function automatic logic [31:0] one_bend(int bend);
    return {19'h0, 5'(bend), 3'h0, 5'(bend)};
  endfunction

  task automatic probe_window_writes();
    while (edge_writes_on) begin
      int s = side_gen.pick(0, 3);
      if (side_gen.chance(50)) cfg_write('h20 * s, one_bend(side_gen.pick(-16, -1)));
      else cfg_write('h20 * s + 7, one_bend(side_gen.pick(1, 15)));
    end
  endtask

  task automatic test_boundary();
    read_identity();
    edge_tables();
    drops_allowed = 0;
    stream_hits = 0;

    // Probes of the exchanged words
    for (int s = 0; s < 4; s++) begin
      cfg_write('h20 * s, one_bend(-12));
      cfg_write('h20 * s + 7, one_bend(12));
    end
    edge_writes_on = 1;
    fork
      probe_window_writes();
      begin
        int stubs = 0;
        for (int n = 0; n < 1200; n++) begin
          bit      left_probe [4];
          Crossing x;
          for (int s = 0; s < 4; s++) left_probe[s] = s == 3 || (s > 0 && chance(50));
          x = gen.probe_crossing(left_probe);
          queue_crossing(x, idle_after(stubs));
          while (send_queue.size() > 0) @(negedge clk);
          stubs = x.stubs0.size();
        end
        edge_writes_on = 0;
      end
    join
    check_counters("edge probes");

    // Random clusters and windows at the edges
    for (int s = 0; s < 4; s++) begin
      cfg_write('h20 * s, gen.edge_window());
      cfg_write('h20 * s + 7, gen.edge_window());
    end
    edge_writes_on = 1;
    fork
      edge_window_writes();
      begin
        int stubs = 0;
        for (int n = 0; n < 800; n++) begin
          Crossing x = gen.edge_crossing();
          queue_crossing(x, idle_after(stubs));
          while (send_queue.size() > 0) @(negedge clk);
          stubs = x.stubs0.size();
        end
        edge_writes_on = 0;
      end
    join
    check_counters("boundary");

    // Empty words beyond the exchanged ones
    for (int s = 0; s < 4; s++) begin
      cfg_write('h20 * s, one_bend(-16));
      cfg_write('h20 * s + 7, one_bend(15));
    end
    begin
      int stubs = 0;
      for (int n = 0; n < 48; n++) begin
        Crossing x = gen.hidden_crossing(n);
        queue_crossing(x, idle_after(stubs));
        while (send_queue.size() > 0) @(negedge clk);
        stubs = x.stubs0.size();
      end
    end
    check_counters("hidden words");

    // Exchanged words one bit from the edge
    for (int s = 0; s < 4; s++) begin
      cfg_write('h20 * s, one_bend(-12));
      cfg_write('h20 * s + 7, one_bend(12));
    end
    begin
      int stubs = 0;
      for (int n = 0; n < 240; n++) begin
        Crossing x = gen.far_crossing(n);
        queue_crossing(x, idle_after(stubs));
        while (send_queue.size() > 0) @(negedge clk);
        stubs = x.stubs0.size();
      end
    end
    check_counters("far words");
  endtask

  // ---------------------------------------------------------------------------
  // Test: saturate
  // ---------------------------------------------------------------------------

  // Each slice switches between heavy, light and no load, and idle gaps
  // precede some crossings, so each queue fills and drains through every
  // depth with stubs from every lane.
  task automatic varied_load(int crossings);
    int level [4] = '{0, 0, 0, 0};
    int count [4];
    for (int n = 0; n < crossings; n++) begin
      Crossing x;
      for (int s = 0; s < 4; s++) begin
        if (chance(12)) level[s] = rnd_range(0, 2);
        count[s] = level[s] == 2 ? rnd_range(6, 12) : level[s] == 1 ? rnd_range(1, 5) : rnd_range(0, 1);
      end
      x = gen.load_crossing(count);
      send_slot(x, chance(15) ? rnd_range(1, 12) : 0);
    end
  endtask

  task automatic full_load(int crossings);
    int count [4] = '{12, 12, 12, 12};
    for (int n = 0; n < crossings; n++) send_slot(gen.load_crossing(count));
  endtask

  task automatic test_saturate();
    int count [4];
    setup_profile();
    drops_allowed = 0;
    start_hits(2);

    // Two crossings of one slice fill its queue to a depth of up to 15
    // without a drop, from a new head position and lane pattern each time.
    for (int n = 0; n < 200; n++) begin
      int first = rnd_range(8, 12);
      for (int k = 0; k < 4; k++) count[k] = 0;
      count[rnd_range(0, 3)] = first;
      send_slot(gen.load_crossing(count), 12);
      foreach (count[k]) if (count[k] != 0) count[k] = rnd_range(6, 23 - first);
      send_slot(gen.load_crossing(count));
    end
    check_counters("deep queue");

    drops_allowed = 1;
    varied_load(900);
    check_counters("varied load");

    // One slice overflows at a time. Without age drops every slice count
    // is exact, and four bursts take it through values that set bits 5 to 7.
    for (int k = 0; k < 4; k++) cfg_write('h20 * k + 17, 0);
    cfg_write('h81, 0);
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) count[k] = k == s ? 12 : 0;
      for (int burst = 1; burst <= 4; burst++) begin
        for (int n = 0; n < 8; n++) send_slot(gen.load_crossing(count));
        check_counters($sformatf("slice %0d overflow %0d", s, burst), 1);
      end
    end

    // Sustained overload until every queue drop counter saturates, read at
    // values that set the upper bits
    full_load(700);
    check_counters("full load 700");
    full_load(800);
    check_counters("full load 1500");
    full_load(1600);
    check_counters("full load 3100");
    full_load(4600);
    check_counters("full load 7700");
    for (int s = 0; s < 4; s++) begin
      if (counter_value['h20 * s + 17] !== 32'd65535) fail($sformatf("slice %0d queue drops not saturated", s));
    end

    // Skips of 254 crossings drive the missing counter to saturation
    for (int n = 0; n < 260; n++) begin
      hit_next = (hit_next + 254) & 511;
      queue_transfer(hit_next);
      hit_next = (hit_next + 1) & 511;
    end
    wait_hits_sent();
    check_counters("missing transfers");
    if (counter_value['h82] !== 32'd65535) fail("missing hit crossings not saturated");
    for (int s = 0; s < 4; s++) cfg_write('h20 * s + 17, 0);
    cfg_write('h81, 0);
    cfg_write('h82, 0);
    check_counters("cleared");
  endtask

  // ---------------------------------------------------------------------------
  // Test: merger
  // ---------------------------------------------------------------------------

  // With test_mode high each reset pin acts at once, without the
  // synchronizer stages.
  task automatic test_mode_resets();
    int waited = 0;
    int count [4] = '{12, 12, 0, 0};
    @(negedge clk);
    #0.25;
    test_mode = 1;
    read_identity();

    // sc_rst_n with cfg_ack high
    while (cfg_cmds.size() > 0 || cfg_busy) @(negedge sc_clk);
    sc_step();
    cfg_busy = 1;
    cfg_we = 0;
    cfg_addr = 16'h0080;
    cfg_req = 1;
    while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT) begin
      sc_step();
      waited++;
    end
    if (cfg_ack !== 1'b1) fail("test mode: no acknowledge");
    #20;
    sc_rst_n = 0;

    // Outputs are judged 2 ns after the reset pin, past the 1 ns flop delay
    // of the cell models in a netlist and long before the next clock edge.
    #2;
    if (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0) fail($sformatf("test mode: cfg_ack %b cfg_rdata %h 2 ns into sc_rst_n", cfg_ack, cfg_rdata));
    cfg_req = 0;
    repeat (8) @(negedge sc_clk);
    sc_rst_n = 1;
    cfg_busy = 0;
    read_identity();

    // rst_n while stubs leave
    setup_profile();
    start_hits(2);
    for (int n = 0; n < 3; n++) send_slot(gen.load_crossing(count));
    waited = 0;
    do begin
      @(negedge clk);
      #0.1;
      waited++;
    end while (stub_valid !== 2'b11 && waited < 40);
    if (stub_valid !== 2'b11) fail("test mode: no stubs before the reset");
    #0.15;
    rst_n = 0;
    on_rst_assert();
    #2;
    if (stub_valid !== 2'b00) fail($sformatf("test mode: stub_valid %b 2 ns into rst_n", stub_valid));
    repeat (8) @(negedge clk);
    #0.25;
    rst_n = 1;
    accept_from = cycle + 3;
    hold_until = accept_from;
    repeat (4) @(negedge clk);
    test_mode = 0;
    repeat (4) @(negedge clk);
  endtask

  // Crossing X has a backlog in two slices and crossing Y follows it with a
  // few stubs in a third. No crossing comes after them, so Y stays at age
  // 0. Once Y is in the merger, a stub of X must never leave alone while Y
  // still offers two.
  bit     merge_watch = 0;
  int     merge_x_tag = 0;
  int     merge_y_tag = 0;
  longint lone_x [$];
  longint y_seen [$];

  always @(negedge clk) begin
    #0.6;
    if (merge_watch) begin
      if (stub_valid === 2'b01 && int'(stub_data[31:28]) == merge_x_tag) lone_x.push_back(cycle);
      if (stub_valid[0] === 1'b1 && int'(stub_data[31:28]) == merge_y_tag) y_seen.push_back(cycle);
      if (stub_valid[1] === 1'b1 && int'(stub_data[63:60]) == merge_y_tag) y_seen.push_back(cycle);
    end
  end

  task automatic merger_trial(int x_first, int x_count, int x_second, int x_count2, int y_slice, int y_count, bit hits);
    int      xc [4] = '{0, 0, 0, 0};
    int      yc [4] = '{0, 0, 0, 0};
    Crossing x;
    Crossing y;
    int      late = 0;
    xc[x_first] = x_count;
    xc[x_second] = x_count2;
    yc[y_slice] = y_count;
    x = gen.load_crossing(xc);
    y = gen.load_crossing(yc);
    lone_x = {};
    y_seen = {};
    merge_x_tag = bx_next & 15;
    merge_y_tag = (bx_next + 1) & 15;
    merge_watch = 1;
    queue_crossing(x);
    queue_crossing(y);
    wait_sent();
    for (int n = 0; n < 24; n++) begin
      if (hits && n % 2 == 0) begin
        queue_transfer(hit_next);
        hit_next = (hit_next + 1) & 511;
      end
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    merge_watch = 0;

    // Y is in the merger FIFO by edge 11 after X's beat 0, and a stub
    // reaches the port six edges after the FIFO that offered it.
    foreach (lone_x[k]) begin
      int after = 0;
      if (lone_x[k] < x.t0 + 18) continue;
      foreach (y_seen[j]) if (y_seen[j] > lone_x[k]) after++;
      if (after >= 2) late++;
    end
    if (late > 0)
      fail($sformatf("merger: %0d cycles with a lone stub of crossing %0d while crossing %0d still offered two (%s)",
                     late, x.bx, y.bx, hits ? "hit writes" : "no hit writes"));
    if (y_seen.size() != y.stubs0.size()) fail($sformatf("merger: %0d of %0d stubs of crossing %0d seen", y_seen.size(), y.stubs0.size(), y.bx));
  endtask

  task automatic test_merger();
    test_mode_resets();
    reset_both(8);
    repeat (20) @(negedge clk);
    setup_profile();
    drops_allowed = 0;
    stream_hits = 0;
    start_hits(2);
    for (int n = 0; n < 24; n++) begin
      int first = rnd_range(0, 3);
      int second = (first + rnd_range(1, 3)) % 4;
      int x_count = rnd_range(8, 12);
      int x_count2 = rnd_range(8, 12);
      int y_count = rnd_range(2, 4);
      int others [$];
      for (int s = 0; s < 4; s++) if (s != first && s != second) others.push_back(s);
      merger_trial(first, x_count, second, x_count2, others[(n / 2) % 2], y_count, n % 2 == 1);
      repeat (30) @(negedge clk);
    end
    check_counters("merger");
  endtask

  // ---------------------------------------------------------------------------
  // Test: bx_numbers
  // ---------------------------------------------------------------------------

  task automatic send_numbered(Crossing x, int number);
    bx_next = number & 511;
    send_slot(x);
  endtask

  function automatic Crossing empty_crossing();
    Crossing x = new();
    return x;
  endfunction

  // Twelve stubs in every slice, which take the stream twelve crossings,
  // so some still wait in the merger FIFOs at age 10
  function automatic Crossing backlog_crossing();
    int count [4] = '{12, 12, 12, 12};
    return gen.load_crossing(count);
  endfunction

  function automatic Crossing kept_crossing(int count, int turn);
    Crossing x = gen.exact_crossing(count, turn);
    x.keep_all = 1;
    return x;
  endfunction

  // Stubs of x that the merger selected after from_edge
  function automatic int selected_after(Crossing x, longint from_edge);
    int late = 0;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 12; i++) begin
        int latency = x.seed_latency[s][i];
        if (latency > 0 && x.t0 + latency - 1 >= from_edge + AGE_LAG) late++;
      end
    end
    return late;
  endfunction

  // A backlog of one crossing waits at age 10 while the crossing number
  // repeats, falls back, steps and jumps. Every stub of a crossing within
  // the age limit must leave, and the age drop counter must match the
  // stubs missing once a step or a jump takes the backlog over the limit.
  task automatic test_bx_numbers();
    Crossing backlog;
    Crossing repeated;
    Crossing fallen;
    int      base;
    int      age_before;
    setup_profile();
    drops_allowed = 0;
    age_watch = 1;
    start_hits(2);

    // Repeated and falling numbers at age 10
    base = bx_next;
    backlog = backlog_crossing();
    send_numbered(backlog, base);
    for (int age = 1; age <= 10; age++) send_numbered(empty_crossing(), base + age);
    repeated = empty_crossing();
    send_numbered(repeated, base + 10);
    fallen = empty_crossing();
    send_numbered(fallen, base + 7);
    for (int age = 8; age <= 10; age++) send_numbered(empty_crossing(), base + age);
    for (int n = 0; n < 8; n++) send_numbered(kept_crossing(2, n), base + 10);
    check_counters("repeated and falling numbers");
    $display("bx_numbers: %0d stubs of crossing %0d selected after the repeated number, %0d after the fall to age 7",
             selected_after(backlog, repeated.t0), backlog.bx, selected_after(backlog, fallen.t0));
    if (selected_after(backlog, fallen.t0) < 8)
      fail($sformatf("bx_numbers: crossing %0d left before its number fell back", backlog.bx));

    // Jumps to age 10, repeats, then a step of one past the limit
    drops_allowed = 1;
    base = (base + 30) & 511;
    send_numbered(backlog_crossing(), base);
    send_numbered(empty_crossing(), base + 3);
    send_numbered(empty_crossing(), base + 7);
    send_numbered(empty_crossing(), base + 9);
    send_numbered(empty_crossing(), base + 10);
    for (int n = 0; n < 3; n++) send_numbered(kept_crossing(2, n), base + 10);
    send_numbered(kept_crossing(4, 0), base + 11);
    send_numbered(empty_crossing(), base + 12);
    check_counters("jumps and a step");
    if (last_age == 0) fail("bx_numbers: no age drop after the step past the limit");
    age_before = last_age;

    // Jumps to age 10, then a jump past the limit
    base = (base + 30) & 511;
    send_numbered(backlog_crossing(), base);
    send_numbered(empty_crossing(), base + 5);
    send_numbered(empty_crossing(), base + 10);
    for (int n = 0; n < 2; n++) send_numbered(kept_crossing(2, n), base + 10);
    send_numbered(kept_crossing(3, 1), base + 14);
    send_numbered(empty_crossing(), base + 15);
    check_counters("a jump past the limit");
    if (last_age == age_before) fail("bx_numbers: no age drop after the jump past the limit");
    $display("bx_numbers: oldest stub left at age %0d", age_worst);
  endtask

  // ---------------------------------------------------------------------------
  // Test: recovery
  // ---------------------------------------------------------------------------

  localparam int STREAM_MIN       = 95;
  localparam int WARM_CROSSINGS   = 30;
  localparam int SETTLE_CROSSINGS = 40;

  // Every region passes bends from -16 to 15 and every seed width
  task automatic wide_windows();
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < 8; r++) cfg_write('h20 * s + r, 32'h0F10);
      cfg_write('h20 * s + 8, 32'h7);
    end
  endtask

  // Bend words of bends -3 to 3 in every region of every slice, so that
  // every stub of near_crossing reads a known code
  task automatic near_codes();
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < 8; r++) begin
        for (int b = -3; b <= 3; b++) begin
          int word = (s << 8) + (r << 5) + (b & 31);
          if (!bend_known[word]) cfg_write('h400 + word, 32'(fresh_code()));
        end
      end
    end
  endtask

  // Share of the stream's two stubs a cycle used while count crossings
  // follow each other without a gap
  task automatic stream_share(string label, logic [11:0] seeded [4], int count, output int share);
    longint  from_cycle;
    longint  first_t0 = 0;
    Crossing x;
    rate_stubs = 0;
    rate_on = 1;
    from_cycle = cycle;
    for (int n = 0; n < count; n++) begin
      x = gen.near_crossing(seeded);
      send_slot(x);
      if (n == 0) first_t0 = x.t0;
    end
    rate_on = 0;
    share = int'((longint'(rate_stubs) * 100) / (2 * (cycle - from_cycle)));
    if (x.t0 - first_t0 != 2 * (count - 1))
      fail($sformatf("%s: %0d crossings took %0d cycles", label, count, x.t0 - first_t0 + 2));
    $display("%s: %0d stubs in %0d cycles, %0d%% of the stream", label, rate_stubs, cycle - from_cycle, share);
  endtask

  task automatic test_recovery();
    logic [11:0] two_slices [4] = '{12'h0, 12'hFFF, 12'hFFF, 12'h0};
    logic [11:0] all_slices [4] = '{12'hFFF, 12'hFFF, 12'hFFF, 12'hFFF};
    logic [11:0] fallen [4] = '{12'h0, 12'h0, 12'h0, 12'h0};
    int          share;
    setup_profile();
    near_codes();
    wide_windows();
    drops_allowed = 1;
    stream_hits = 0;
    age_watch = 1;

    // Slices 1 and 2 at 12 stubs a crossing
    stream_share("two slices, warm-up", two_slices, WARM_CROSSINGS, share);
    stream_share("two slices", two_slices, 250, share);
    if (share < STREAM_MIN)
      fail($sformatf("recovery: two loaded slices use %0d%% of the stream, below %0d%%", share, STREAM_MIN));
    check_counters("two slices");

    // Four slices, then two stubs a crossing of slice 1 with no pause
    stream_share("four slices, warm-up", all_slices, WARM_CROSSINGS, share);
    stream_share("four slices", all_slices, 720, share);
    if (share < STREAM_MIN)
      fail($sformatf("recovery: four loaded slices use %0d%% of the stream, below %0d%%", share, STREAM_MIN));
    for (int n = 0; n < SETTLE_CROSSINGS + 300; n++) begin
      Crossing x;
      fallen[1] = gen.seed_mask(0, 2 * lanes - 1, 2);
      x = gen.near_crossing(fallen);
      x.must_leave = n >= SETTLE_CROSSINGS;
      send_slot(x);
    end
    check_counters("recovery");
    $display("recovery: %0d of %0d stubs left after the load fell, oldest stub at age %0d",
             must_leave_seen, must_leave_stubs, age_worst);
    if (must_leave_seen != must_leave_stubs)
      fail($sformatf("recovery: %0d of %0d stubs left after the load fell", must_leave_seen, must_leave_stubs));

    // Heaviest legal load with a hit transfer every crossing, reported only
    stream_hits = 1;
    start_hits(2);
    stream_share("full load, warm-up", all_slices, WARM_CROSSINGS, share);
    stream_share("full load", all_slices, 300, share);
    $display("FIGURE stream_full_load_pct %0d", share);
    check_counters("full load");
  endtask

  // ---------------------------------------------------------------------------
  // Test: slice_rate
  // ---------------------------------------------------------------------------

  // Four stubs a crossing from one slice, two of each seed group, fill the
  // stream with no drop
  task automatic test_slice_rate();
    setup_profile();
    near_codes();
    wide_windows();
    drops_allowed = 0;
    start_hits(100);
    for (int s = 0; s < 4; s++) begin
      int seen = stubs_seen;
      for (int n = 0; n < 300; n++) begin
        logic [11:0] seeded [4] = '{12'h0, 12'h0, 12'h0, 12'h0};
        logic [11:0] group_a = gen.seed_mask(0, lanes - 1, 2);
        logic [11:0] group_b = gen.seed_mask(lanes, 2 * lanes - 1, 2);
        seeded[s] = group_a | group_b;
        send_slot(gen.near_crossing(seeded));
      end
      check_counters($sformatf("slice %0d at four stubs a crossing", s));
      $display("slice_rate: slice %0d, %0d of %0d stubs left", s, stubs_seen - seen, 4 * 300);

      // Drops of one slice would otherwise show again in the next
      for (int k = 0; k < 4; k++) cfg_write('h20 * k + 17, 0);
      cfg_write('h81, 0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test: lanes
  // ---------------------------------------------------------------------------

  // A lone stub of group A and of group B, without contention
  localparam int LONE_A_LATENCY = 14;
  localparam int LONE_B_LATENCY = 15;

  // Seeds around the group boundary and past the last paired index, one
  // crossing at a time, in every slice
  task automatic test_lanes();
    logic [31:0] unpaired_before;
    logic [31:0] unpaired_after;
    int          latency_a;
    int          latency_b;
    setup_profile();
    if (DUT_LANES != 5) fail($sformatf("lanes: the design is elaborated with LANES = %0d, not 5", DUT_LANES));
    if (lanes != DUT_LANES) fail($sformatf("lanes: identity gives LANES = %0d, elaborated with %0d", lanes, DUT_LANES));
    wide_windows();
    drops_allowed = 0;
    start_hits(2);
    for (int s = 0; s < 4; s++) begin
      latency_run($sformatf("seed %0d of slice %0d", lanes - 1, s), gen.lone_seed(s, lanes - 1), latency_a);
      latency_run($sformatf("seed %0d of slice %0d", lanes, s), gen.lone_seed(s, lanes), latency_b);
      if (latency_a != LONE_A_LATENCY || latency_b != LONE_B_LATENCY)
        fail($sformatf("lanes: seed %0d of slice %0d after %0d cycles and seed %0d after %0d, expected %0d and %0d",
                       lanes - 1, s, latency_a, lanes, latency_b, LONE_A_LATENCY, LONE_B_LATENCY));
      for (int index = 2 * lanes; index < 12; index++) begin
        int seen = stubs_seen;
        cfg_read('h20 * s + 16, unpaired_before);
        send_slot(gen.lone_seed(s, index), 40);
        repeat (30) @(negedge clk);
        cfg_read('h20 * s + 16, unpaired_after);
        $display("lanes: seed %0d of slice %0d, %0d stubs, unpaired count %0d then %0d",
                 index, s, stubs_seen - seen, unpaired_before, unpaired_after);
        if (stubs_seen != seen) fail($sformatf("lanes: seed %0d of slice %0d gave a stub", index, s));
        if (unpaired_after != unpaired_before + 1)
          fail($sformatf("lanes: seed %0d of slice %0d took the unpaired count from %0d to %0d", index, s, unpaired_before, unpaired_after));
      end
    end
    check_counters("lanes");
  endtask

  // ---------------------------------------------------------------------------
  // Test: scan_hold
  // ---------------------------------------------------------------------------

  // Clocks change 1 ns after a falling edge of clk, so that the half period
  // in progress keeps its length in every simulator.
  task automatic set_clocks(real clk_period, real sc_clk_period);
    @(negedge clk);
    #1;
    period_ns = clk_period;
    sc_period_ns = sc_clk_period;
  endtask

  // Selected SRAM edges, by macro kind and port
  function automatic string select_counts(longint unsigned counts [3][2]);
    return $sformatf("hit %0d/%0d, bend %0d/%0d, offset %0d/%0d",
                     counts[0][0], counts[0][1], counts[1][0], counts[1][1], counts[2][0], counts[2][1]);
  endfunction

  task automatic test_scan_hold();
    longint unsigned selects_before [3][2];
    longint unsigned selects_after [3][2];
    string       kind_name [3] = '{"hit buffer", "bend table", "offset table"};
    logic [31:0] value;
    real         functional_period = period_ns;
    int          word_address = 'h400 + rnd_range(0, 1023);
    longint      fall_cycle;
    longint      request_cycle = 0;
    read_identity();
    drops_allowed = 0;
    stream_hits = 0;

    // Known words in every table word and in the held crossings
    for (int a = 0; a < 1024; a++) cfg_write('h400 + a, 32'(rnd_range(0, 255)));
    for (int a = 0; a < 256; a++) begin
      logic [31:0] offset = rnd();
      offset[9:0] = 10'(rnd_range(-40, 60));
      cfg_write('h800 + a, offset);
    end
    for (int c = HELD_FIRST; c < HELD_FIRST + HELD_COUNT; c++) queue_transfer(c, 100);
    wait_hits_sent();
    repeat (HIT_LAG + 2) @(negedge clk);
    while (cfg_cmds.size() > 0 || cfg_busy) @(negedge sc_clk);

    // Stubs read held words before the scan, so that the hit buffers' read
    // data holds valid hits in test mode. The offset table's port 1 is
    // selected only for a stub that finds a hit, so its gate shows only then.
    bx_next = HELD_FIRST;
    for (int n = 0; n < 4; n++) begin
      queue_crossing(gen.random_crossing(5, 90), 2);
      wait_sent();
    end
    wait_quiet();

    // Shift for twice the longest chain, then capture, both clocks at 20 MHz
    set_clocks(50.0, 50.0);
    @(negedge clk);
    #0.25;
    judged = 0;
    sc_checks = 0;

    // The select counts are taken in the time steps in which test_mode
    // rises and falls, both between clock edges, so they enclose exactly the
    // macro edges that see test_mode high. The hit buffers sample on the
    // falling edge of clk and the tables on the rising edge.
    selects_before = macro_access_pkg::selects;
    test_mode = 1;
    scan_en = 1;
    scan_random = 1;
    repeat (2 * LONGEST_CHAIN) @(negedge clk);
    #0.25;
    scan_en = 0;
    repeat (CAPTURE_CYCLES) @(negedge clk);
    scan_random = 0;
    @(negedge sc_clk);
    #1;
    cfg_req = 0;
    cfg_we = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_in = '0;
    set_clocks(functional_period, 100.0);

    // Both resets at their minimum length, before test_mode falls. Shift and
    // capture leave every register at random, so a register behind an SRAM
    // select could write a table word, and the register port handshake must
    // start from reset. In test mode each reset pin acts at once.
    reset_both(8);
    judged = 1;
    sc_checks = 1;
    repeat (4) @(negedge clk);

    // A bend word is written in the first clk cycle after test_mode falls
    @(negedge sc_clk);
    #0.5;
    selects_after = macro_access_pkg::selects;
    test_mode = 0;
    fall_cycle = cycle;
    $display("scan_hold: SRAM selects before test mode: %s", select_counts(selects_before));
    $display("scan_hold: SRAM selects after test mode: %s", select_counts(selects_after));
    for (int kind = 0; kind < 3; kind++) begin
      for (int port = 0; port < 2; port++) begin
        if (selects_after[kind][port] != selects_before[kind][port])
          fail($sformatf("scan_hold: %0d selected edges of %s port %0d while test_mode was high",
                         selects_after[kind][port] - selects_before[kind][port], kind_name[kind], port));
      end
    end
    fork
      cfg_write(word_address, 32'(fresh_code()));
      begin
        @(posedge cfg_req);
        request_cycle = cycle;
      end
    join
    if (request_cycle != fall_cycle)
      fail($sformatf("scan_hold: request %0d cycles after test_mode fell", request_cycle - fall_cycle));
    cfg_read(word_address, value);

    // Every table word reads as written
    for (int a = 0; a < 1024; a++) cfg_read('h400 + a, value);
    for (int a = 0; a < 256; a++) cfg_read('h800 + a, value);

    // The held crossings become fresh once the transfers before and after
    // them are accepted, and their stubs are tagged from the words written
    // before the scan test.
    queue_transfer(HELD_FIRST - 1, 100);
    queue_transfer(HELD_FIRST + HELD_COUNT, 100);
    wait_hits_sent();
    repeat (HIT_LAG + 2) @(negedge clk);
    bx_next = HELD_FIRST;
    for (int n = 0; n < HELD_COUNT; n++) begin
      queue_crossing(gen.random_crossing(5, 90), 2);
      wait_sent();
    end
    check_counters("scan_hold");
    if (exp_missing != HELD_COUNT) fail($sformatf("scan_hold: %0d held crossings skipped, expected %0d", exp_missing, HELD_COUNT));
  endtask

  // ---------------------------------------------------------------------------
  // Power-up and run
  // ---------------------------------------------------------------------------

  task automatic power_up();
    rst_n = 0;
    sc_rst_n = 0;
    on_rst_assert();
    repeat (3) @(negedge clk);
    judged = 1;
    sc_checks = 1;
    repeat (8) @(negedge sc_clk);
    @(negedge clk);
    #0.25;
    rst_n = 1;
    accept_from = cycle + 3;
    @(negedge sc_clk);
    sc_rst_n = 1;
    repeat (4) @(negedge clk);
  endtask

  function automatic void finish_run();
    $display("%s: %0d crossings, %0d stubs checked, %0d cycles", test_name, crossings_sent, stubs_seen, cycle);
    $display("FIGURE cycles %0d", cycle);
    $display("%s: SRAM selects judged in %0d cycles", test_name, select_cycles);
    if (select_cycles == 0) fail("SRAM select: no cycle judged");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // A run may name several tests, separated by commas
  string test_list [$];

  function automatic void split_tests();
    int start = 0;
    for (int k = 0; k <= test_name.len(); k++) begin
      if (k == test_name.len() || test_name[k] == ",") begin
        test_list.push_back(test_name.substr(start, k - 1));
        start = k + 1;
      end
    end
  endfunction

  function automatic longint test_cycles(string name);
    if (name == "saturate") return 60000;
    if (name == "scan_hold") return 200000;
    return 40000;
  endfunction

  // A later test of a run starts from both resets and the bench's defaults
  task automatic next_test();
    drops_allowed = 0;
    check_drop_order = 0;
    stream_on = 0;
    stream_hits = 1;
    rate_on = 0;
    age_watch = 0;
    reset_both(8);
    repeat (20) @(negedge clk);
  endtask

  initial begin
    #1;
    split_tests();
    watchdog_cycles = 0;
    foreach (test_list[k]) watchdog_cycles += test_cycles(test_list[k]);
    power_up();
    foreach (test_list[k]) begin
      if (k > 0) next_test();
      case (test_list[k])
        "workload":   test_workload();
        "latency":    test_latency();
        "resets":     test_resets();
        "tables":     test_tables();
        "hits":       test_hits();
        "edges":      test_edges();
        "overload":   test_overload();
        "pairing":    test_pairing();
        "collide":    test_collide();
        "boundary":   test_boundary();
        "saturate":   test_saturate();
        "merger":     test_merger();
        "recovery":   test_recovery();
        "slice_rate": test_slice_rate();
        "bx_numbers": test_bx_numbers();
        "lanes":      test_lanes();
        "scan_hold":  test_scan_hold();
        default:      fail($sformatf("unknown test %s", test_list[k]));
      endcase
    end

    // Idle tail for the select accounting
    repeat (4 * SELECT_LAG) @(negedge clk);
    finish_run();
  end

  initial begin
    #1;
    while (cycle < watchdog_cycles) @(negedge clk);
    fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

endmodule

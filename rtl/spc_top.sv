// ----------------------------------------------------------------
// spc_top.sv  Stub-pair correlator top level
// ----------------------------------------------------------------

// The lane count of every slice, one value for the whole design
`ifndef SPC_LANES
`define SPC_LANES 6
`endif

module spc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sc_clk,
  input  logic         sc_rst_n,

  input  logic         clu0_valid,
  input  logic [143:0] clu0_data,
  input  logic         clu1_valid,
  input  logic [143:0] clu1_data,
  input  logic         clu2_valid,
  input  logic [143:0] clu2_data,
  input  logic         clu3_valid,
  input  logic [143:0] clu3_data,
  input  logic         bx_valid,
  input  logic [8:0]   bx_id,

  input  logic         thit_valid,
  input  logic [127:0] thit_data,

  output logic [1:0]   stub_valid,
  output logic [63:0]  stub_data,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int LANES = `SPC_LANES;

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  logic rst_sync_n;
  logic sc_rst_sync_n;

  spc_reset_sync u_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_sync_n)
  );

  spc_reset_sync u_sc_reset_sync (
    .clk       (sc_clk),
    .test_mode (test_mode),
    .rst_n_in  (sc_rst_n),
    .rst_n_out (sc_rst_sync_n)
  );

  // ----------------------------------------------------------------
  // Crossing marker
  // ----------------------------------------------------------------

  logic       bx_first;
  logic [8:0] bx_number;
  logic       clk_bx;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      bx_first <= 1'b0;
    end else begin
      bx_first <= bx_valid;
    end
  end

  spc_clock_gate u_gate_bx (
    .clk         (clk),
    .enable      (bx_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_bx)
  );

  // Held until the next crossing, as the slices' crossing number. The
  // merger keeps its own copy, loaded in the same cycles.
  always_ff @(posedge clk_bx) begin
    bx_number <= bx_id;
  end

  // ----------------------------------------------------------------
  // Slices
  // ----------------------------------------------------------------

  logic [3:1][47:0]  exchange_left;
  logic [2:0][47:0]  exchange_right;
  logic [3:0][1:0]   slice_stub_valid;
  logic [3:0][45:0]  slice_stub_data;
  logic [3:0][1:0]   slice_credit;
  logic [3:0]        bus_wr;
  logic [3:0]        bus_rd;
  logic [3:0][4:0]   bus_addr;
  logic [3:0][15:0]  bus_wdata;
  logic [3:0][15:0]  bus_rdata;
  logic [15:0]       slice_scan_in;
  logic [15:0]       slice_scan_out;

  // The exchange is registered inside the slices on both sides, so the
  // neighbours are joined by wires to keep it to one cycle.
  spc_slice u_slice0 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .clu_valid   (clu0_valid),
    .clu_data    (clu0_data),
    .left_in     (48'd0),
    .left_out    (),
    .right_in    (exchange_left[1]),
    .right_out   (exchange_right[0]),
    .bx_first    (bx_first),
    .bx_id       (bx_number),
    .stub_valid  (slice_stub_valid[0]),
    .stub_data   (slice_stub_data[0]),
    .stub_credit (slice_credit[0]),
    .cfg_wr      (bus_wr[0]),
    .cfg_rd      (bus_rd[0]),
    .cfg_addr    (bus_addr[0]),
    .cfg_wdata   (bus_wdata[0]),
    .cfg_rdata   (bus_rdata[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan_in[3:0]),
    .scan_out    (slice_scan_out[3:0])
  );

  spc_slice u_slice1 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .clu_valid   (clu1_valid),
    .clu_data    (clu1_data),
    .left_in     (exchange_right[0]),
    .left_out    (exchange_left[1]),
    .right_in    (exchange_left[2]),
    .right_out   (exchange_right[1]),
    .bx_first    (bx_first),
    .bx_id       (bx_number),
    .stub_valid  (slice_stub_valid[1]),
    .stub_data   (slice_stub_data[1]),
    .stub_credit (slice_credit[1]),
    .cfg_wr      (bus_wr[1]),
    .cfg_rd      (bus_rd[1]),
    .cfg_addr    (bus_addr[1]),
    .cfg_wdata   (bus_wdata[1]),
    .cfg_rdata   (bus_rdata[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan_in[7:4]),
    .scan_out    (slice_scan_out[7:4])
  );

  spc_slice u_slice2 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .clu_valid   (clu2_valid),
    .clu_data    (clu2_data),
    .left_in     (exchange_right[1]),
    .left_out    (exchange_left[2]),
    .right_in    (exchange_left[3]),
    .right_out   (exchange_right[2]),
    .bx_first    (bx_first),
    .bx_id       (bx_number),
    .stub_valid  (slice_stub_valid[2]),
    .stub_data   (slice_stub_data[2]),
    .stub_credit (slice_credit[2]),
    .cfg_wr      (bus_wr[2]),
    .cfg_rd      (bus_rd[2]),
    .cfg_addr    (bus_addr[2]),
    .cfg_wdata   (bus_wdata[2]),
    .cfg_rdata   (bus_rdata[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan_in[11:8]),
    .scan_out    (slice_scan_out[11:8])
  );

  spc_slice u_slice3 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .clu_valid   (clu3_valid),
    .clu_data    (clu3_data),
    .left_in     (exchange_right[2]),
    .left_out    (exchange_left[3]),
    .right_in    (48'd0),
    .right_out   (),
    .bx_first    (bx_first),
    .bx_id       (bx_number),
    .stub_valid  (slice_stub_valid[3]),
    .stub_data   (slice_stub_data[3]),
    .stub_credit (slice_credit[3]),
    .cfg_wr      (bus_wr[3]),
    .cfg_rd      (bus_rd[3]),
    .cfg_addr    (bus_addr[3]),
    .cfg_wdata   (bus_wdata[3]),
    .cfg_rdata   (bus_rdata[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan_in[15:12]),
    .scan_out    (slice_scan_out[15:12])
  );

  // ----------------------------------------------------------------
  // Scan chains
  // ----------------------------------------------------------------
  // Each chain takes two slice chains in order along the row, and the
  // layout appends a share of the top's own registers to every chain.
  // Chain 7 ends in the sc_clk domain, so its slice chains end unread
  // here and its output is tied low. The layout joins them to the own
  // registers and drives the port from the last sc_clk register.
  assign slice_scan_in[0]  = scan_in[0];
  assign slice_scan_in[1]  = slice_scan_out[0];
  assign slice_scan_in[2]  = scan_in[1];
  assign slice_scan_in[3]  = slice_scan_out[2];
  assign slice_scan_in[4]  = scan_in[2];
  assign slice_scan_in[5]  = slice_scan_out[4];
  assign slice_scan_in[6]  = scan_in[3];
  assign slice_scan_in[7]  = slice_scan_out[6];
  assign slice_scan_in[8]  = scan_in[4];
  assign slice_scan_in[9]  = slice_scan_out[8];
  assign slice_scan_in[10] = scan_in[5];
  assign slice_scan_in[11] = slice_scan_out[10];
  assign slice_scan_in[12] = scan_in[6];
  assign slice_scan_in[13] = slice_scan_out[12];
  assign slice_scan_in[14] = scan_in[7];
  assign slice_scan_in[15] = slice_scan_out[14];

  assign scan_out[0] = slice_scan_out[1];
  assign scan_out[1] = slice_scan_out[3];
  assign scan_out[2] = slice_scan_out[5];
  assign scan_out[3] = slice_scan_out[7];
  assign scan_out[4] = slice_scan_out[9];
  assign scan_out[5] = slice_scan_out[11];
  assign scan_out[6] = slice_scan_out[13];
  assign scan_out[7] = 1'b0;

  // ----------------------------------------------------------------
  // Merger
  // ----------------------------------------------------------------

  logic             hit_write;
  logic             table_access;
  logic [1:0]       lane_valid;
  logic [1:0][1:0]  lane_slice;
  logic [1:0][22:0] lane_stub;
  logic             clear_drops;
  logic [15:0]      drop_count;

  spc_merge u_merge (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .crossing_valid (bx_valid),
    .crossing_id    (bx_id),
    .write_cycle    (hit_write),
    .table_access   (table_access),
    .stub_valid     (slice_stub_valid),
    .stub_data      (slice_stub_data),
    .stub_credit    (slice_credit),
    .lane_valid     (lane_valid),
    .lane_slice     (lane_slice),
    .lane_stub      (lane_stub),
    .clear_drops    (clear_drops),
    .drop_count     (drop_count)
  );

  // ----------------------------------------------------------------
  // Hit writer
  // ----------------------------------------------------------------

  logic [8:0]       hit_write_addr;
  logic [3:0][31:0] hit_write_data;
  logic             hit_written;
  logic             hit_started;
  logic             hit_covered;
  logic [8:0]       hit_first;
  logic [8:0]       hit_last;
  logic [8:0]       hit_oldest;
  logic             hit_oldest_wrap;
  logic             hit_first_wrap;
  logic             clear_missing;
  logic             clear_repeat;
  logic [15:0]      missing_count;
  logic [15:0]      repeat_count;

  spc_hit_write u_hit_write (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .thit_valid    (thit_valid),
    .thit_data     (thit_data),
    .write_en      (hit_write),
    .write_addr    (hit_write_addr),
    .write_data    (hit_write_data),
    .written       (hit_written),
    .started       (hit_started),
    .covered       (hit_covered),
    .first         (hit_first),
    .last          (hit_last),
    .oldest        (hit_oldest),
    .oldest_wrap   (hit_oldest_wrap),
    .first_wrap    (hit_first_wrap),
    .clear_missing (clear_missing),
    .clear_repeat  (clear_repeat),
    .missing_count (missing_count),
    .repeat_count  (repeat_count)
  );

  // ----------------------------------------------------------------
  // Tagger and memories
  // ----------------------------------------------------------------

  logic             table_offset;
  logic             table_write;
  logic [9:0]       table_addr;
  logic [31:0]      table_wdata;
  logic             bend_done;
  logic             offset_done;
  logic             clear_collisions;
  logic [15:0]      collision_count;

  logic             hit_sel0;
  logic             hit_write0;
  logic [8:0]       hit_addr0;
  logic [3:0][31:0] hit_rdata0;
  logic             hit_sel1;
  logic [8:0]       hit_addr1;
  logic [3:0][31:0] hit_rdata1;

  logic             bend_sel0;
  logic             bend_write0;
  logic [9:0]       bend_addr0;
  logic [7:0]       bend_wdata0;
  logic [7:0]       bend_rdata0;
  logic             bend_sel1;
  logic [9:0]       bend_addr1;
  logic [7:0]       bend_rdata1;

  logic             offset_sel0;
  logic             offset_write0;
  logic [7:0]       offset_addr0;
  logic [31:0]      offset_wdata0;
  logic [31:0]      offset_rdata0;
  logic             offset_sel1;
  logic [7:0]       offset_addr1;
  logic [31:0]      offset_rdata1;

  spc_tag u_tag (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .lane_valid       (lane_valid),
    .lane_slice       (lane_slice),
    .lane_stub        (lane_stub),
    .hit_write        (hit_write),
    .hit_write_addr   (hit_write_addr),
    .hit_written      (hit_written),
    .hit_started      (hit_started),
    .hit_covered      (hit_covered),
    .hit_first        (hit_first),
    .hit_last         (hit_last),
    .hit_oldest       (hit_oldest),
    .hit_oldest_wrap  (hit_oldest_wrap),
    .hit_first_wrap   (hit_first_wrap),
    .table_access     (table_access),
    .table_offset     (table_offset),
    .table_write      (table_write),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .bend_done        (bend_done),
    .offset_done      (offset_done),
    .hit_sel0         (hit_sel0),
    .hit_write0       (hit_write0),
    .hit_addr0        (hit_addr0),
    .hit_rdata0       (hit_rdata0),
    .hit_sel1         (hit_sel1),
    .hit_addr1        (hit_addr1),
    .hit_rdata1       (hit_rdata1),
    .bend_sel0        (bend_sel0),
    .bend_write0      (bend_write0),
    .bend_addr0       (bend_addr0),
    .bend_wdata0      (bend_wdata0),
    .bend_rdata0      (bend_rdata0),
    .bend_sel1        (bend_sel1),
    .bend_addr1       (bend_addr1),
    .bend_rdata1      (bend_rdata1),
    .offset_sel0      (offset_sel0),
    .offset_write0    (offset_write0),
    .offset_addr0     (offset_addr0),
    .offset_wdata0    (offset_wdata0),
    .offset_rdata0    (offset_rdata0),
    .offset_sel1      (offset_sel1),
    .offset_addr1     (offset_addr1),
    .offset_rdata1    (offset_rdata1),
    .stub_valid       (stub_valid),
    .stub_data        (stub_data),
    .clear_collisions (clear_collisions),
    .collision_count  (collision_count)
  );

  spc_sram_hit u_hit_buf0 (
    .clk       (clk),
    .test_mode (test_mode),
    .sel0   (hit_sel0),
    .write0 (hit_write0),
    .addr0  (hit_addr0),
    .wdata0 (hit_write_data[0]),
    .rdata0 (hit_rdata0[0]),
    .sel1   (hit_sel1),
    .addr1  (hit_addr1),
    .rdata1 (hit_rdata1[0])
  );

  spc_sram_hit u_hit_buf1 (
    .clk       (clk),
    .test_mode (test_mode),
    .sel0   (hit_sel0),
    .write0 (hit_write0),
    .addr0  (hit_addr0),
    .wdata0 (hit_write_data[1]),
    .rdata0 (hit_rdata0[1]),
    .sel1   (hit_sel1),
    .addr1  (hit_addr1),
    .rdata1 (hit_rdata1[1])
  );

  spc_sram_hit u_hit_buf2 (
    .clk       (clk),
    .test_mode (test_mode),
    .sel0   (hit_sel0),
    .write0 (hit_write0),
    .addr0  (hit_addr0),
    .wdata0 (hit_write_data[2]),
    .rdata0 (hit_rdata0[2]),
    .sel1   (hit_sel1),
    .addr1  (hit_addr1),
    .rdata1 (hit_rdata1[2])
  );

  spc_sram_hit u_hit_buf3 (
    .clk       (clk),
    .test_mode (test_mode),
    .sel0   (hit_sel0),
    .write0 (hit_write0),
    .addr0  (hit_addr0),
    .wdata0 (hit_write_data[3]),
    .rdata0 (hit_rdata0[3]),
    .sel1   (hit_sel1),
    .addr1  (hit_addr1),
    .rdata1 (hit_rdata1[3])
  );

  spc_sram_bend u_bend_lut (
    .clk       (clk),
    .test_mode (test_mode),
    .sel0   (bend_sel0),
    .write0 (bend_write0),
    .addr0  (bend_addr0),
    .wdata0 (bend_wdata0),
    .rdata0 (bend_rdata0),
    .sel1   (bend_sel1),
    .addr1  (bend_addr1),
    .rdata1 (bend_rdata1)
  );

  spc_sram_ofs u_time_ofs (
    .clk       (clk),
    .test_mode (test_mode),
    .sel0   (offset_sel0),
    .write0 (offset_write0),
    .addr0  (offset_addr0),
    .wdata0 (offset_wdata0),
    .rdata0 (offset_rdata0),
    .sel1   (offset_sel1),
    .addr1  (offset_addr1),
    .rdata1 (offset_rdata1)
  );

  // ----------------------------------------------------------------
  // Slice register bus
  // ----------------------------------------------------------------

  // One register stage each way for every slice, outside the register
  // port's region, so that the placer can put each near its slice and
  // no hop of the 2.5 mm route to u_slice0 is much over 1 mm.
  logic [3:0]       slice_wr;
  logic [3:0]       slice_rd;
  logic [4:0]       slice_addr;
  logic [15:0]      slice_wdata;
  logic [3:0][15:0] slice_rdata;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      bus_wr <= 4'b0000;
      bus_rd <= 4'b0000;
    end else begin
      bus_wr <= slice_wr;
      bus_rd <= slice_rd;
    end
  end

  // The bus registers load only for an access (power-1). Address and
  // write data load with the strobe, and read data in the cycle that the
  // slice's read data has reached the top, two after its strobe. Each
  // slice has its own gates, which stand with its registers under it.
  for (genvar k = 0; k < 4; k++) begin : g_bus
    logic       bus_clk;
    logic       rdata_clk;
    logic [1:0] rdata_pending;

    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        rdata_pending <= 2'b00;
      end else begin
        rdata_pending <= {rdata_pending[0], bus_rd[k]};
      end
    end

    spc_clock_gate u_gate_bus (
      .clk         (clk),
      .enable      (slice_wr[k] || slice_rd[k]),
      .test_enable (scan_en),
      .gated_clk   (bus_clk)
    );

    spc_clock_gate u_gate_rdata (
      .clk         (clk),
      .enable      (rdata_pending[1]),
      .test_enable (scan_en),
      .gated_clk   (rdata_clk)
    );

    always_ff @(posedge bus_clk) begin
      bus_addr[k]  <= slice_addr;
      bus_wdata[k] <= slice_wdata;
    end

    always_ff @(posedge rdata_clk) begin
      slice_rdata[k] <= bus_rdata[k];
    end
  end

  // ----------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------

  spc_cfg #(
    .LANES (LANES)
  ) u_cfg (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .sc_clk           (sc_clk),
    .sc_rst_n         (sc_rst_sync_n),
    .scan_en          (scan_en),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .slice_wr         (slice_wr),
    .slice_rd         (slice_rd),
    .slice_addr       (slice_addr),
    .slice_wdata      (slice_wdata),
    .slice_rdata      (slice_rdata),
    .table_access     (table_access),
    .table_offset     (table_offset),
    .table_write      (table_write),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .bend_done        (bend_done),
    .offset_done      (offset_done),
    .bend_rdata       (bend_rdata0),
    .offset_rdata     (offset_rdata0),
    .drop_count       (drop_count),
    .missing_count    (missing_count),
    .repeat_count     (repeat_count),
    .collision_count  (collision_count),
    .clear_drops      (clear_drops),
    .clear_missing    (clear_missing),
    .clear_repeat     (clear_repeat),
    .clear_collisions (clear_collisions)
  );

endmodule

// FP8 matrix core: control, array edges and sixteen tiles.
module mxu
  import mxu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // OPERANDS
  input  logic                          a_valid,
  input  logic [31:0]                   a_instr,
  input  logic [ROWS*LANE_BITS-1:0]     a_data,
  input  logic                          b_valid,
  input  logic [COLS*LANE_BITS-1:0]     b_data,

  // ACCUMULATORS
  input  logic                          c_valid,
  input  logic [COLS*LANE_BITS-1:0]     c_data,
  output logic                          d_valid,
  output logic [COLS*LANE_BITS-1:0]     d_data,

  // RING
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,
  input  logic                          ring_in_valid,
  input  logic [31:0]                   ring_in_data,
  output logic                          ring_out_valid,
  output logic [31:0]                   ring_out_data,

  // SCAN
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  localparam int TILES = 4;
  localparam int SELECT_BITS = $clog2(ROWS);

  // RESETS
  logic core_rst_n;
  logic ring_core_rst_n;

  mxu_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  mxu_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_core_rst_n)
  );

  // DECODE
  logic                         accept;
  logic                         c_flush_done;
  logic                         config_request;
  logic [CONFIG_BITS-1:0]       config_word;
  logic                         config_ack;
  logic                         config_stale;
  logic [ROWS*SELECT_BITS-1:0]  a_select;
  logic [COLS*SELECT_BITS-1:0]  b_select;
  logic                         a_keep;
  logic                         b_keep;
  logic                         beat_valid;
  logic [A_CTRL_BITS-1:0]       a_ctrl;
  logic [B_CTRL_BITS-1:0]       b_ctrl;

  mxu_decode u_decode (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .a_valid        (a_valid),
    .a_instr        (a_instr),
    .b_valid        (b_valid),
    .config_request (config_request),
    .config_word    (config_word),
    .config_ack     (config_ack),
    .config_stale   (config_stale),
    .accept         (accept),
    .c_flush_done   (c_flush_done),
    .a_select       (a_select),
    .b_select       (b_select),
    .a_keep         (a_keep),
    .b_keep         (b_keep),
    .beat_valid     (beat_valid),
    .a_ctrl         (a_ctrl),
    .b_ctrl         (b_ctrl)
  );

  // BROADCAST AND PERMUTATION
  logic [ROWS*LANE_BITS-1:0] a_lanes;
  logic [COLS*LANE_BITS-1:0] b_lanes;

  mxu_a_broadcast u_a_broadcast (
    .clk        (clk),
    .scan_en    (scan_en),
    .a_valid    (a_valid),
    .a_data     (a_data),
    .a_select   (a_select),
    .a_keep     (a_keep),
    .beat_valid (beat_valid),
    .a_lanes    (a_lanes)
  );

  mxu_b_permute u_b_permute (
    .clk        (clk),
    .scan_en    (scan_en),
    .b_valid    (b_valid),
    .b_data     (b_data),
    .b_select   (b_select),
    .b_keep     (b_keep),
    .beat_valid (beat_valid),
    .b_lanes    (b_lanes)
  );

  // EDGE SKEW
  logic [ROWS*LANE_BITS-1:0]    west_data;
  logic [ROWS*A_CTRL_BITS-1:0]  west_ctrl;
  logic [COLS*LANE_BITS-1:0]    north_data;
  logic [COLS*B_CTRL_BITS-1:0]  north_ctrl;

  mxu_skew #(
    .LANES     (ROWS),
    .DATA_BITS (LANE_BITS),
    .CTRL_BITS (A_CTRL_BITS)
  ) u_west_skew (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .lanes_in  (a_lanes),
    .ctrl_in   (a_ctrl),
    .lanes_out (west_data),
    .ctrl_out  (west_ctrl)
  );

  mxu_skew #(
    .LANES     (COLS),
    .DATA_BITS (LANE_BITS),
    .CTRL_BITS (B_CTRL_BITS)
  ) u_north_skew (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .lanes_in  (b_lanes),
    .ctrl_in   (b_ctrl),
    .lanes_out (north_data),
    .ctrl_out  (north_ctrl)
  );

  // C FEED AND D DRAIN
  logic [COLS*LANE_BITS-1:0]    c_feed_data;
  logic [COLS*C_CTRL_BITS-1:0]  c_feed_ctrl;
  logic [COLS*LANE_BITS-1:0]    d_chain_data;
  logic [COLS*D_CTRL_BITS-1:0]  d_chain_ctrl;

  mxu_drain u_drain (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .accept       (accept),
    .c_flush_done (c_flush_done),
    .c_valid      (c_valid),
    .c_data       (c_data),
    .c_feed_data  (c_feed_data),
    .c_feed_ctrl  (c_feed_ctrl),
    .d_chain_data (d_chain_data),
    .d_chain_ctrl (d_chain_ctrl),
    .d_valid      (d_valid),
    .d_data       (d_data)
  );

  // D CHAIN HEAD
  // One flush register per tile column, placed at that column's north pins, so
  // that no single register drives the whole array width.
  logic [TILES-1:0] d_head_flush;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      d_head_flush <= '1;
    end else begin
      d_head_flush <= {TILES{!accept}};
    end
  end

  // CONFIGURATION RING
  mxu_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .config_request (config_request),
    .config_word    (config_word),
    .config_ack     (config_ack),
    .config_stale   (config_stale)
  );

  // ARRAY WIRING
  logic [2*LANE_BITS-1:0]    a_in_data [TILES][TILES];
  logic [2*A_CTRL_BITS-1:0]  a_in_ctrl [TILES][TILES];
  logic [2*LANE_BITS-1:0]    a_out_data [TILES][TILES];
  logic [2*A_CTRL_BITS-1:0]  a_out_ctrl [TILES][TILES];
  logic [2*LANE_BITS-1:0]    b_in_data [TILES][TILES];
  logic [2*B_CTRL_BITS-1:0]  b_in_ctrl [TILES][TILES];
  logic [2*LANE_BITS-1:0]    b_out_data [TILES][TILES];
  logic [2*B_CTRL_BITS-1:0]  b_out_ctrl [TILES][TILES];
  logic [2*LANE_BITS-1:0]    c_in_data [TILES][TILES];
  logic [2*C_CTRL_BITS-1:0]  c_in_ctrl [TILES][TILES];
  logic [2*LANE_BITS-1:0]    c_out_data [TILES][TILES];
  logic [2*C_CTRL_BITS-1:0]  c_out_ctrl [TILES][TILES];
  logic [2*LANE_BITS-1:0]    d_in_data [TILES][TILES];
  logic [2*D_CTRL_BITS-1:0]  d_in_ctrl [TILES][TILES];
  logic [2*LANE_BITS-1:0]    d_out_data [TILES][TILES];
  logic [2*D_CTRL_BITS-1:0]  d_out_ctrl [TILES][TILES];
  logic [TILE_CHAINS-1:0]    tile_scan_in [TILES][TILES];
  logic [TILE_CHAINS-1:0]    tile_scan_out [TILES][TILES];

  for (genvar tile_r = 0; tile_r < TILES; tile_r++) begin : g_tile_row
    for (genvar tile_c = 0; tile_c < TILES; tile_c++) begin : g_tile_column
      if (tile_c == 0) begin : g_west_edge
        assign a_in_data[tile_r][tile_c] = west_data[2*tile_r*LANE_BITS +: 2*LANE_BITS];
        assign a_in_ctrl[tile_r][tile_c] = west_ctrl[2*tile_r*A_CTRL_BITS +: 2*A_CTRL_BITS];
        assign tile_scan_in[tile_r][tile_c] = scan_in[tile_r*TILE_CHAINS +: TILE_CHAINS];
      end else begin : g_west_tile
        assign a_in_data[tile_r][tile_c] = a_out_data[tile_r][tile_c-1];
        assign a_in_ctrl[tile_r][tile_c] = a_out_ctrl[tile_r][tile_c-1];
        assign tile_scan_in[tile_r][tile_c] = tile_scan_out[tile_r][tile_c-1];
      end

      if (tile_r == 0) begin : g_north_edge
        assign b_in_data[tile_r][tile_c] = north_data[2*tile_c*LANE_BITS +: 2*LANE_BITS];
        assign b_in_ctrl[tile_r][tile_c] = north_ctrl[2*tile_c*B_CTRL_BITS +: 2*B_CTRL_BITS];
        assign d_in_data[tile_r][tile_c] = '0;
        assign d_in_ctrl[tile_r][tile_c] = {d_head_flush[tile_c], 1'b0, d_head_flush[tile_c], 1'b0};
      end else begin : g_north_tile
        assign b_in_data[tile_r][tile_c] = b_out_data[tile_r-1][tile_c];
        assign b_in_ctrl[tile_r][tile_c] = b_out_ctrl[tile_r-1][tile_c];
        assign d_in_data[tile_r][tile_c] = d_out_data[tile_r-1][tile_c];
        assign d_in_ctrl[tile_r][tile_c] = d_out_ctrl[tile_r-1][tile_c];
      end

      if (tile_r == TILES - 1) begin : g_south_edge
        assign c_in_data[tile_r][tile_c] = c_feed_data[2*tile_c*LANE_BITS +: 2*LANE_BITS];
        assign c_in_ctrl[tile_r][tile_c] = c_feed_ctrl[2*tile_c*C_CTRL_BITS +: 2*C_CTRL_BITS];
        assign d_chain_data[2*tile_c*LANE_BITS +: 2*LANE_BITS] = d_out_data[tile_r][tile_c];
        assign d_chain_ctrl[2*tile_c*D_CTRL_BITS +: 2*D_CTRL_BITS] = d_out_ctrl[tile_r][tile_c];
      end else begin : g_south_tile
        assign c_in_data[tile_r][tile_c] = c_out_data[tile_r+1][tile_c];
        assign c_in_ctrl[tile_r][tile_c] = c_out_ctrl[tile_r+1][tile_c];
      end
    end

    assign scan_out[tile_r*TILE_CHAINS +: TILE_CHAINS] = tile_scan_out[tile_r][TILES-1];
  end

  // Core and ring chains are stitched by the flow.
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;

  // TILES
  mxu_tile u_tile_0_0 (
    .clk        (clk),
    .tile_row   (2'd0),
    .a_in_data  (a_in_data[0][0]),
    .a_in_ctrl  (a_in_ctrl[0][0]),
    .a_out_data (a_out_data[0][0]),
    .a_out_ctrl (a_out_ctrl[0][0]),
    .b_in_data  (b_in_data[0][0]),
    .b_in_ctrl  (b_in_ctrl[0][0]),
    .b_out_data (b_out_data[0][0]),
    .b_out_ctrl (b_out_ctrl[0][0]),
    .c_in_data  (c_in_data[0][0]),
    .c_in_ctrl  (c_in_ctrl[0][0]),
    .c_out_data (),
    .c_out_ctrl (),
    .d_in_data  (d_in_data[0][0]),
    .d_in_ctrl  (d_in_ctrl[0][0]),
    .d_out_data (d_out_data[0][0]),
    .d_out_ctrl (d_out_ctrl[0][0]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[0][0]),
    .scan_out   (tile_scan_out[0][0])
  );

  mxu_tile u_tile_0_1 (
    .clk        (clk),
    .tile_row   (2'd0),
    .a_in_data  (a_in_data[0][1]),
    .a_in_ctrl  (a_in_ctrl[0][1]),
    .a_out_data (a_out_data[0][1]),
    .a_out_ctrl (a_out_ctrl[0][1]),
    .b_in_data  (b_in_data[0][1]),
    .b_in_ctrl  (b_in_ctrl[0][1]),
    .b_out_data (b_out_data[0][1]),
    .b_out_ctrl (b_out_ctrl[0][1]),
    .c_in_data  (c_in_data[0][1]),
    .c_in_ctrl  (c_in_ctrl[0][1]),
    .c_out_data (),
    .c_out_ctrl (),
    .d_in_data  (d_in_data[0][1]),
    .d_in_ctrl  (d_in_ctrl[0][1]),
    .d_out_data (d_out_data[0][1]),
    .d_out_ctrl (d_out_ctrl[0][1]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[0][1]),
    .scan_out   (tile_scan_out[0][1])
  );

  mxu_tile u_tile_0_2 (
    .clk        (clk),
    .tile_row   (2'd0),
    .a_in_data  (a_in_data[0][2]),
    .a_in_ctrl  (a_in_ctrl[0][2]),
    .a_out_data (a_out_data[0][2]),
    .a_out_ctrl (a_out_ctrl[0][2]),
    .b_in_data  (b_in_data[0][2]),
    .b_in_ctrl  (b_in_ctrl[0][2]),
    .b_out_data (b_out_data[0][2]),
    .b_out_ctrl (b_out_ctrl[0][2]),
    .c_in_data  (c_in_data[0][2]),
    .c_in_ctrl  (c_in_ctrl[0][2]),
    .c_out_data (),
    .c_out_ctrl (),
    .d_in_data  (d_in_data[0][2]),
    .d_in_ctrl  (d_in_ctrl[0][2]),
    .d_out_data (d_out_data[0][2]),
    .d_out_ctrl (d_out_ctrl[0][2]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[0][2]),
    .scan_out   (tile_scan_out[0][2])
  );

  mxu_tile u_tile_0_3 (
    .clk        (clk),
    .tile_row   (2'd0),
    .a_in_data  (a_in_data[0][3]),
    .a_in_ctrl  (a_in_ctrl[0][3]),
    .a_out_data (),
    .a_out_ctrl (),
    .b_in_data  (b_in_data[0][3]),
    .b_in_ctrl  (b_in_ctrl[0][3]),
    .b_out_data (b_out_data[0][3]),
    .b_out_ctrl (b_out_ctrl[0][3]),
    .c_in_data  (c_in_data[0][3]),
    .c_in_ctrl  (c_in_ctrl[0][3]),
    .c_out_data (),
    .c_out_ctrl (),
    .d_in_data  (d_in_data[0][3]),
    .d_in_ctrl  (d_in_ctrl[0][3]),
    .d_out_data (d_out_data[0][3]),
    .d_out_ctrl (d_out_ctrl[0][3]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[0][3]),
    .scan_out   (tile_scan_out[0][3])
  );

  mxu_tile u_tile_1_0 (
    .clk        (clk),
    .tile_row   (2'd1),
    .a_in_data  (a_in_data[1][0]),
    .a_in_ctrl  (a_in_ctrl[1][0]),
    .a_out_data (a_out_data[1][0]),
    .a_out_ctrl (a_out_ctrl[1][0]),
    .b_in_data  (b_in_data[1][0]),
    .b_in_ctrl  (b_in_ctrl[1][0]),
    .b_out_data (b_out_data[1][0]),
    .b_out_ctrl (b_out_ctrl[1][0]),
    .c_in_data  (c_in_data[1][0]),
    .c_in_ctrl  (c_in_ctrl[1][0]),
    .c_out_data (c_out_data[1][0]),
    .c_out_ctrl (c_out_ctrl[1][0]),
    .d_in_data  (d_in_data[1][0]),
    .d_in_ctrl  (d_in_ctrl[1][0]),
    .d_out_data (d_out_data[1][0]),
    .d_out_ctrl (d_out_ctrl[1][0]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[1][0]),
    .scan_out   (tile_scan_out[1][0])
  );

  mxu_tile u_tile_1_1 (
    .clk        (clk),
    .tile_row   (2'd1),
    .a_in_data  (a_in_data[1][1]),
    .a_in_ctrl  (a_in_ctrl[1][1]),
    .a_out_data (a_out_data[1][1]),
    .a_out_ctrl (a_out_ctrl[1][1]),
    .b_in_data  (b_in_data[1][1]),
    .b_in_ctrl  (b_in_ctrl[1][1]),
    .b_out_data (b_out_data[1][1]),
    .b_out_ctrl (b_out_ctrl[1][1]),
    .c_in_data  (c_in_data[1][1]),
    .c_in_ctrl  (c_in_ctrl[1][1]),
    .c_out_data (c_out_data[1][1]),
    .c_out_ctrl (c_out_ctrl[1][1]),
    .d_in_data  (d_in_data[1][1]),
    .d_in_ctrl  (d_in_ctrl[1][1]),
    .d_out_data (d_out_data[1][1]),
    .d_out_ctrl (d_out_ctrl[1][1]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[1][1]),
    .scan_out   (tile_scan_out[1][1])
  );

  mxu_tile u_tile_1_2 (
    .clk        (clk),
    .tile_row   (2'd1),
    .a_in_data  (a_in_data[1][2]),
    .a_in_ctrl  (a_in_ctrl[1][2]),
    .a_out_data (a_out_data[1][2]),
    .a_out_ctrl (a_out_ctrl[1][2]),
    .b_in_data  (b_in_data[1][2]),
    .b_in_ctrl  (b_in_ctrl[1][2]),
    .b_out_data (b_out_data[1][2]),
    .b_out_ctrl (b_out_ctrl[1][2]),
    .c_in_data  (c_in_data[1][2]),
    .c_in_ctrl  (c_in_ctrl[1][2]),
    .c_out_data (c_out_data[1][2]),
    .c_out_ctrl (c_out_ctrl[1][2]),
    .d_in_data  (d_in_data[1][2]),
    .d_in_ctrl  (d_in_ctrl[1][2]),
    .d_out_data (d_out_data[1][2]),
    .d_out_ctrl (d_out_ctrl[1][2]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[1][2]),
    .scan_out   (tile_scan_out[1][2])
  );

  mxu_tile u_tile_1_3 (
    .clk        (clk),
    .tile_row   (2'd1),
    .a_in_data  (a_in_data[1][3]),
    .a_in_ctrl  (a_in_ctrl[1][3]),
    .a_out_data (),
    .a_out_ctrl (),
    .b_in_data  (b_in_data[1][3]),
    .b_in_ctrl  (b_in_ctrl[1][3]),
    .b_out_data (b_out_data[1][3]),
    .b_out_ctrl (b_out_ctrl[1][3]),
    .c_in_data  (c_in_data[1][3]),
    .c_in_ctrl  (c_in_ctrl[1][3]),
    .c_out_data (c_out_data[1][3]),
    .c_out_ctrl (c_out_ctrl[1][3]),
    .d_in_data  (d_in_data[1][3]),
    .d_in_ctrl  (d_in_ctrl[1][3]),
    .d_out_data (d_out_data[1][3]),
    .d_out_ctrl (d_out_ctrl[1][3]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[1][3]),
    .scan_out   (tile_scan_out[1][3])
  );

  mxu_tile u_tile_2_0 (
    .clk        (clk),
    .tile_row   (2'd2),
    .a_in_data  (a_in_data[2][0]),
    .a_in_ctrl  (a_in_ctrl[2][0]),
    .a_out_data (a_out_data[2][0]),
    .a_out_ctrl (a_out_ctrl[2][0]),
    .b_in_data  (b_in_data[2][0]),
    .b_in_ctrl  (b_in_ctrl[2][0]),
    .b_out_data (b_out_data[2][0]),
    .b_out_ctrl (b_out_ctrl[2][0]),
    .c_in_data  (c_in_data[2][0]),
    .c_in_ctrl  (c_in_ctrl[2][0]),
    .c_out_data (c_out_data[2][0]),
    .c_out_ctrl (c_out_ctrl[2][0]),
    .d_in_data  (d_in_data[2][0]),
    .d_in_ctrl  (d_in_ctrl[2][0]),
    .d_out_data (d_out_data[2][0]),
    .d_out_ctrl (d_out_ctrl[2][0]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[2][0]),
    .scan_out   (tile_scan_out[2][0])
  );

  mxu_tile u_tile_2_1 (
    .clk        (clk),
    .tile_row   (2'd2),
    .a_in_data  (a_in_data[2][1]),
    .a_in_ctrl  (a_in_ctrl[2][1]),
    .a_out_data (a_out_data[2][1]),
    .a_out_ctrl (a_out_ctrl[2][1]),
    .b_in_data  (b_in_data[2][1]),
    .b_in_ctrl  (b_in_ctrl[2][1]),
    .b_out_data (b_out_data[2][1]),
    .b_out_ctrl (b_out_ctrl[2][1]),
    .c_in_data  (c_in_data[2][1]),
    .c_in_ctrl  (c_in_ctrl[2][1]),
    .c_out_data (c_out_data[2][1]),
    .c_out_ctrl (c_out_ctrl[2][1]),
    .d_in_data  (d_in_data[2][1]),
    .d_in_ctrl  (d_in_ctrl[2][1]),
    .d_out_data (d_out_data[2][1]),
    .d_out_ctrl (d_out_ctrl[2][1]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[2][1]),
    .scan_out   (tile_scan_out[2][1])
  );

  mxu_tile u_tile_2_2 (
    .clk        (clk),
    .tile_row   (2'd2),
    .a_in_data  (a_in_data[2][2]),
    .a_in_ctrl  (a_in_ctrl[2][2]),
    .a_out_data (a_out_data[2][2]),
    .a_out_ctrl (a_out_ctrl[2][2]),
    .b_in_data  (b_in_data[2][2]),
    .b_in_ctrl  (b_in_ctrl[2][2]),
    .b_out_data (b_out_data[2][2]),
    .b_out_ctrl (b_out_ctrl[2][2]),
    .c_in_data  (c_in_data[2][2]),
    .c_in_ctrl  (c_in_ctrl[2][2]),
    .c_out_data (c_out_data[2][2]),
    .c_out_ctrl (c_out_ctrl[2][2]),
    .d_in_data  (d_in_data[2][2]),
    .d_in_ctrl  (d_in_ctrl[2][2]),
    .d_out_data (d_out_data[2][2]),
    .d_out_ctrl (d_out_ctrl[2][2]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[2][2]),
    .scan_out   (tile_scan_out[2][2])
  );

  mxu_tile u_tile_2_3 (
    .clk        (clk),
    .tile_row   (2'd2),
    .a_in_data  (a_in_data[2][3]),
    .a_in_ctrl  (a_in_ctrl[2][3]),
    .a_out_data (),
    .a_out_ctrl (),
    .b_in_data  (b_in_data[2][3]),
    .b_in_ctrl  (b_in_ctrl[2][3]),
    .b_out_data (b_out_data[2][3]),
    .b_out_ctrl (b_out_ctrl[2][3]),
    .c_in_data  (c_in_data[2][3]),
    .c_in_ctrl  (c_in_ctrl[2][3]),
    .c_out_data (c_out_data[2][3]),
    .c_out_ctrl (c_out_ctrl[2][3]),
    .d_in_data  (d_in_data[2][3]),
    .d_in_ctrl  (d_in_ctrl[2][3]),
    .d_out_data (d_out_data[2][3]),
    .d_out_ctrl (d_out_ctrl[2][3]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[2][3]),
    .scan_out   (tile_scan_out[2][3])
  );

  mxu_tile u_tile_3_0 (
    .clk        (clk),
    .tile_row   (2'd3),
    .a_in_data  (a_in_data[3][0]),
    .a_in_ctrl  (a_in_ctrl[3][0]),
    .a_out_data (a_out_data[3][0]),
    .a_out_ctrl (a_out_ctrl[3][0]),
    .b_in_data  (b_in_data[3][0]),
    .b_in_ctrl  (b_in_ctrl[3][0]),
    .b_out_data (),
    .b_out_ctrl (),
    .c_in_data  (c_in_data[3][0]),
    .c_in_ctrl  (c_in_ctrl[3][0]),
    .c_out_data (c_out_data[3][0]),
    .c_out_ctrl (c_out_ctrl[3][0]),
    .d_in_data  (d_in_data[3][0]),
    .d_in_ctrl  (d_in_ctrl[3][0]),
    .d_out_data (d_out_data[3][0]),
    .d_out_ctrl (d_out_ctrl[3][0]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[3][0]),
    .scan_out   (tile_scan_out[3][0])
  );

  mxu_tile u_tile_3_1 (
    .clk        (clk),
    .tile_row   (2'd3),
    .a_in_data  (a_in_data[3][1]),
    .a_in_ctrl  (a_in_ctrl[3][1]),
    .a_out_data (a_out_data[3][1]),
    .a_out_ctrl (a_out_ctrl[3][1]),
    .b_in_data  (b_in_data[3][1]),
    .b_in_ctrl  (b_in_ctrl[3][1]),
    .b_out_data (),
    .b_out_ctrl (),
    .c_in_data  (c_in_data[3][1]),
    .c_in_ctrl  (c_in_ctrl[3][1]),
    .c_out_data (c_out_data[3][1]),
    .c_out_ctrl (c_out_ctrl[3][1]),
    .d_in_data  (d_in_data[3][1]),
    .d_in_ctrl  (d_in_ctrl[3][1]),
    .d_out_data (d_out_data[3][1]),
    .d_out_ctrl (d_out_ctrl[3][1]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[3][1]),
    .scan_out   (tile_scan_out[3][1])
  );

  mxu_tile u_tile_3_2 (
    .clk        (clk),
    .tile_row   (2'd3),
    .a_in_data  (a_in_data[3][2]),
    .a_in_ctrl  (a_in_ctrl[3][2]),
    .a_out_data (a_out_data[3][2]),
    .a_out_ctrl (a_out_ctrl[3][2]),
    .b_in_data  (b_in_data[3][2]),
    .b_in_ctrl  (b_in_ctrl[3][2]),
    .b_out_data (),
    .b_out_ctrl (),
    .c_in_data  (c_in_data[3][2]),
    .c_in_ctrl  (c_in_ctrl[3][2]),
    .c_out_data (c_out_data[3][2]),
    .c_out_ctrl (c_out_ctrl[3][2]),
    .d_in_data  (d_in_data[3][2]),
    .d_in_ctrl  (d_in_ctrl[3][2]),
    .d_out_data (d_out_data[3][2]),
    .d_out_ctrl (d_out_ctrl[3][2]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[3][2]),
    .scan_out   (tile_scan_out[3][2])
  );

  mxu_tile u_tile_3_3 (
    .clk        (clk),
    .tile_row   (2'd3),
    .a_in_data  (a_in_data[3][3]),
    .a_in_ctrl  (a_in_ctrl[3][3]),
    .a_out_data (),
    .a_out_ctrl (),
    .b_in_data  (b_in_data[3][3]),
    .b_in_ctrl  (b_in_ctrl[3][3]),
    .b_out_data (),
    .b_out_ctrl (),
    .c_in_data  (c_in_data[3][3]),
    .c_in_ctrl  (c_in_ctrl[3][3]),
    .c_out_data (c_out_data[3][3]),
    .c_out_ctrl (c_out_ctrl[3][3]),
    .d_in_data  (d_in_data[3][3]),
    .d_in_ctrl  (d_in_ctrl[3][3]),
    .d_out_data (d_out_data[3][3]),
    .d_out_ctrl (d_out_ctrl[3][3]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[3][3]),
    .scan_out   (tile_scan_out[3][3])
  );

endmodule

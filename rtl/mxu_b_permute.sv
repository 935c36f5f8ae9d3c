// B input registers and the lane-group permutation across column lanes.
module mxu_b_permute
  import mxu_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          b_valid,      // port, loads the input registers
  input  logic [COLS*LANE_BITS-1:0]     b_data,
  input  logic [COLS*$clog2(COLS)-1:0]  b_select,
  input  logic                          b_keep,
  input  logic                          beat_valid,
  output logic [COLS*LANE_BITS-1:0]     b_lanes
);

  localparam int SELECT_BITS = $clog2(COLS);

  logic [LANE_BITS-1:0] lane_q [COLS];

  for (genvar column = 0; column < COLS; column++) begin : g_column
    logic                   input_clk;
    logic                   output_clk;
    logic [LANE_BITS-1:0]   input_lane;
    logic [LANE_BITS-1:0]   output_lane;
    logic [SELECT_BITS-1:0] source;

    // INPUT REGISTER
    mxu_clock_gate u_input_gate (
      .clk       (clk),
      .enable    (b_valid),
      .scan_en   (scan_en),
      .gated_clk (input_clk)
    );

    always_ff @(posedge input_clk) begin
      input_lane <= b_data[column*LANE_BITS +: LANE_BITS];
    end

    assign lane_q[column] = input_lane;

    // PERMUTATION REGISTER
    mxu_clock_gate u_output_gate (
      .clk       (clk),
      .enable    (beat_valid),
      .scan_en   (scan_en),
      .gated_clk (output_clk)
    );

    assign source = b_select[column*SELECT_BITS +: SELECT_BITS];

    always_ff @(posedge output_clk) begin
      output_lane <= b_keep ? lane_q[source] : '0;
    end

    assign b_lanes[column*LANE_BITS +: LANE_BITS] = output_lane;
  end

endmodule

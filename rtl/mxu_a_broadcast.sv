// A input registers and the A-block broadcast across row lanes.
module mxu_a_broadcast
  import mxu_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          a_valid,      // port, loads the input registers
  input  logic [ROWS*LANE_BITS-1:0]     a_data,
  input  logic [ROWS*$clog2(ROWS)-1:0]  a_select,
  input  logic                          a_keep,
  input  logic                          beat_valid,
  output logic [ROWS*LANE_BITS-1:0]     a_lanes
);

  localparam int SELECT_BITS = $clog2(ROWS);

  logic [LANE_BITS-1:0] lane_q [ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic                   input_clk;
    logic                   output_clk;
    logic [LANE_BITS-1:0]   input_lane;
    logic [LANE_BITS-1:0]   output_lane;
    logic [SELECT_BITS-1:0] source;

    // INPUT REGISTER
    mxu_clock_gate u_input_gate (
      .clk       (clk),
      .enable    (a_valid),
      .scan_en   (scan_en),
      .gated_clk (input_clk)
    );

    always_ff @(posedge input_clk) begin
      input_lane <= a_data[row*LANE_BITS +: LANE_BITS];
    end

    assign lane_q[row] = input_lane;

    // BROADCAST REGISTER
    mxu_clock_gate u_output_gate (
      .clk       (clk),
      .enable    (beat_valid),
      .scan_en   (scan_en),
      .gated_clk (output_clk)
    );

    assign source = a_select[row*SELECT_BITS +: SELECT_BITS];

    always_ff @(posedge output_clk) begin
      output_lane <= a_keep ? lane_q[source] : '0;
    end

    assign a_lanes[row*LANE_BITS +: LANE_BITS] = output_lane;
  end

endmodule

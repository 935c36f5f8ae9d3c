// Hardened tile of two by two array elements.
module mxu_tile
  import mxu_pkg::*;
(
  input  logic        clk,
  input  logic [1:0]  tile_row,
  input  logic [63:0] a_in_data,
  input  logic [15:0] a_in_ctrl,
  output logic [63:0] a_out_data,
  output logic [15:0] a_out_ctrl,
  input  logic [63:0] b_in_data,
  input  logic [3:0]  b_in_ctrl,
  output logic [63:0] b_out_data,
  output logic [3:0]  b_out_ctrl,
  input  logic [63:0] c_in_data,
  input  logic [13:0] c_in_ctrl,
  output logic [63:0] c_out_data,
  output logic [13:0] c_out_ctrl,
  input  logic [63:0] d_in_data,
  input  logic [3:0]  d_in_ctrl,
  output logic [63:0] d_out_data,
  output logic [3:0]  d_out_ctrl,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // ELEMENT OUTPUTS
  logic [1:0][1:0][31:0]            a_data;
  logic [1:0][1:0][A_CTRL_BITS-1:0] a_ctrl;
  logic [1:0][1:0][31:0]            b_data;
  logic [1:0][1:0][B_CTRL_BITS-1:0] b_ctrl;
  logic [1:0][1:0][31:0]            c_data;
  logic [1:0][1:0][C_CTRL_BITS-1:0] c_ctrl;
  logic [1:0][1:0][31:0]            d_data;
  logic [1:0][1:0][D_CTRL_BITS-1:0] d_ctrl;

  // TILE OUTPUTS
  assign a_out_data = {a_data[1][1], a_data[0][1]};
  assign a_out_ctrl = {a_ctrl[1][1], a_ctrl[0][1]};
  assign b_out_data = {b_data[1][1], b_data[1][0]};
  assign b_out_ctrl = {b_ctrl[1][1], b_ctrl[1][0]};
  assign c_out_data = {c_data[0][1], c_data[0][0]};
  assign c_out_ctrl = {c_ctrl[0][1], c_ctrl[0][0]};
  assign d_out_data = {d_data[1][1], d_data[1][0]};
  assign d_out_ctrl = {d_ctrl[1][1], d_ctrl[1][0]};

  // Scan chains are inserted and stitched by the flow
  assign scan_out = 4'd0;

  mxu_element u_element_0_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .array_row  ({tile_row, 1'b0}),
    .a_in_data  (a_in_data[31:0]),
    .a_in_ctrl  (a_in_ctrl[7:0]),
    .a_out_data (a_data[0][0]),
    .a_out_ctrl (a_ctrl[0][0]),
    .b_in_data  (b_in_data[31:0]),
    .b_in_ctrl  (b_in_ctrl[1:0]),
    .b_out_data (b_data[0][0]),
    .b_out_ctrl (b_ctrl[0][0]),
    .c_in_data  (c_data[1][0]),
    .c_in_ctrl  (c_ctrl[1][0]),
    .c_out_data (c_data[0][0]),
    .c_out_ctrl (c_ctrl[0][0]),
    .d_in_data  (d_in_data[31:0]),
    .d_in_ctrl  (d_in_ctrl[1:0]),
    .d_out_data (d_data[0][0]),
    .d_out_ctrl (d_ctrl[0][0])
  );

  mxu_element u_element_0_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .array_row  ({tile_row, 1'b0}),
    .a_in_data  (a_data[0][0]),
    .a_in_ctrl  (a_ctrl[0][0]),
    .a_out_data (a_data[0][1]),
    .a_out_ctrl (a_ctrl[0][1]),
    .b_in_data  (b_in_data[63:32]),
    .b_in_ctrl  (b_in_ctrl[3:2]),
    .b_out_data (b_data[0][1]),
    .b_out_ctrl (b_ctrl[0][1]),
    .c_in_data  (c_data[1][1]),
    .c_in_ctrl  (c_ctrl[1][1]),
    .c_out_data (c_data[0][1]),
    .c_out_ctrl (c_ctrl[0][1]),
    .d_in_data  (d_in_data[63:32]),
    .d_in_ctrl  (d_in_ctrl[3:2]),
    .d_out_data (d_data[0][1]),
    .d_out_ctrl (d_ctrl[0][1])
  );

  mxu_element u_element_1_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .array_row  ({tile_row, 1'b1}),
    .a_in_data  (a_in_data[63:32]),
    .a_in_ctrl  (a_in_ctrl[15:8]),
    .a_out_data (a_data[1][0]),
    .a_out_ctrl (a_ctrl[1][0]),
    .b_in_data  (b_data[0][0]),
    .b_in_ctrl  (b_ctrl[0][0]),
    .b_out_data (b_data[1][0]),
    .b_out_ctrl (b_ctrl[1][0]),
    .c_in_data  (c_in_data[31:0]),
    .c_in_ctrl  (c_in_ctrl[6:0]),
    .c_out_data (c_data[1][0]),
    .c_out_ctrl (c_ctrl[1][0]),
    .d_in_data  (d_data[0][0]),
    .d_in_ctrl  (d_ctrl[0][0]),
    .d_out_data (d_data[1][0]),
    .d_out_ctrl (d_ctrl[1][0])
  );

  mxu_element u_element_1_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .array_row  ({tile_row, 1'b1}),
    .a_in_data  (a_data[1][0]),
    .a_in_ctrl  (a_ctrl[1][0]),
    .a_out_data (a_data[1][1]),
    .a_out_ctrl (a_ctrl[1][1]),
    .b_in_data  (b_data[0][1]),
    .b_in_ctrl  (b_ctrl[0][1]),
    .b_out_data (b_data[1][1]),
    .b_out_ctrl (b_ctrl[1][1]),
    .c_in_data  (c_in_data[63:32]),
    .c_in_ctrl  (c_in_ctrl[13:7]),
    .c_out_data (c_data[1][1]),
    .c_out_ctrl (c_ctrl[1][1]),
    .d_in_data  (d_data[0][1]),
    .d_in_ctrl  (d_ctrl[0][1]),
    .d_out_data (d_data[1][1]),
    .d_out_ctrl (d_ctrl[1][1])
  );

endmodule

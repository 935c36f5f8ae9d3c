// C feed into the south edge of the array, and D deskew and output.
module mxu_drain
  import mxu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        accept,
  input  logic                        c_flush_done,

  // C PORT AND FEED
  input  logic                        c_valid,
  input  logic [COLS*LANE_BITS-1:0]   c_data,
  output logic [COLS*LANE_BITS-1:0]   c_feed_data,
  output logic [COLS*C_CTRL_BITS-1:0] c_feed_ctrl,

  // D CHAIN AND PORT
  input  logic [COLS*LANE_BITS-1:0]   d_chain_data,
  input  logic [COLS*D_CTRL_BITS-1:0] d_chain_ctrl,
  output logic                        d_valid,
  output logic [COLS*LANE_BITS-1:0]   d_data
);

  localparam int TAG_BITS = C_CTRL_BITS - 2;

  // C BEAT COUNT
  logic [4:0] c_count;
  logic       c_take;

  assign c_take = c_valid && accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_count <= '0;
    end else if (c_take) begin
      c_count <= c_count + 1'b1;
    end
  end

  // C INPUT REGISTERS
  logic                       c_valid_q;
  logic                       c_flush_q;
  logic [TAG_BITS-1:0]        c_tag_q;
  logic [COLS*LANE_BITS-1:0]  c_data_q;
  logic                       c_input_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid_q <= 1'b0;
      c_flush_q <= 1'b1;
    end else begin
      c_valid_q <= c_take;
      c_flush_q <= !c_flush_done;
    end
  end

  mxu_clock_gate u_c_input_gate (
    .clk       (clk),
    .enable    (c_valid),
    .scan_en   (scan_en),
    .gated_clk (c_input_clk)
  );

  // Beat j carries row (j >> 1) & 7 and pass 2 * (j >> 4) + (j & 1).
  always_ff @(posedge c_input_clk) begin
    c_data_q <= c_data;
    c_tag_q <= {c_count[4], c_count[0], c_count[3:1]};
  end

  // C FEED REGISTERS
  for (genvar column = 0; column < COLS; column++) begin : g_feed
    logic                 feed_valid;
    logic                 feed_flush;
    logic [TAG_BITS-1:0]  feed_tag;
    logic [LANE_BITS-1:0] feed_data;
    logic                 feed_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        feed_valid <= 1'b0;
        feed_flush <= 1'b1;
      end else begin
        feed_valid <= c_valid_q;
        feed_flush <= c_flush_q;
      end
    end

    mxu_clock_gate u_gate (
      .clk       (clk),
      .enable    (c_valid_q),
      .scan_en   (scan_en),
      .gated_clk (feed_clk)
    );

    always_ff @(posedge feed_clk) begin
      feed_data <= c_data_q[column*LANE_BITS +: LANE_BITS];
      feed_tag <= c_tag_q;
    end

    assign c_feed_data[column*LANE_BITS +: LANE_BITS] = feed_data;

    assign c_feed_ctrl[column*C_CTRL_BITS +: C_CTRL_BITS] = {feed_tag, feed_flush, feed_valid};
  end

  // D GUARD
  // Values left in the D chains by a core reset can leave the array up to 17
  // cycles later, so the chains are ignored for ROWS cycles past the flush.
  logic [ROWS-1:0] accept_delay;
  logic            drain_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_delay <= '0;
    end else begin
      accept_delay <= {accept_delay[ROWS-2:0], accept};
    end
  end

  assign drain_accept = accept_delay[ROWS-1];

  // D DESKEW
  logic [COLS-1:0]      aligned_valid;
  logic [LANE_BITS-1:0] aligned_data [COLS];

  for (genvar column = 0; column < COLS; column++) begin : g_deskew
    localparam int STAGES = COLS - column;

    logic                 valid [STAGES];
    logic [LANE_BITS-1:0] data [STAGES];

    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
      logic                 valid_in;
      logic [LANE_BITS-1:0] data_in;
      logic [LANE_BITS-1:0] data_q;
      logic                 data_clk;

      if (stage == 0) begin : g_head
        assign valid_in = d_chain_ctrl[column*D_CTRL_BITS + D_VALID] && drain_accept;
        assign data_in = d_chain_data[column*LANE_BITS +: LANE_BITS];
      end else begin : g_body
        assign valid_in = valid[stage-1];
        assign data_in = data[stage-1];
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid[stage] <= 1'b0;
        end else begin
          valid[stage] <= valid_in;
        end
      end

      mxu_clock_gate u_gate (
        .clk       (clk),
        .enable    (valid_in),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
      );

      always_ff @(posedge data_clk) begin
        data_q <= data_in;
      end

      assign data[stage] = data_q;
    end

    assign aligned_valid[column] = valid[STAGES-1];
    assign aligned_data[column] = data[STAGES-1];
  end

  // D OUTPUT REGISTER
  logic                      out_valid;
  logic [COLS*LANE_BITS-1:0] out_data;
  logic                      out_clk;

  assign out_valid = rst_n && (&aligned_valid);

  always_comb begin
    for (int column = 0; column < COLS; column++) begin
      out_data[column*LANE_BITS +: LANE_BITS] = out_valid ? aligned_data[column] : '0;
    end
  end

  always_ff @(posedge clk) begin
    d_valid <= out_valid;
  end

  // The data register loads only when a beat starts, continues or ends, so it
  // holds zeros between products. Reset opens the gate to clear it.
  mxu_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_valid || d_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    d_data <= out_data;
  end

endmodule

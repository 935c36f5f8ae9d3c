// Edge skew that delays lane l by l extra cycles before it enters the array.
module mxu_skew #(
  parameter int LANES     = 8,
  parameter int DATA_BITS = 32,
  parameter int CTRL_BITS = 8      // bit 0 valid, bit 1 flush
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [LANES*DATA_BITS-1:0]     lanes_in,
  input  logic [CTRL_BITS-1:0]           ctrl_in,
  output logic [LANES*DATA_BITS-1:0]     lanes_out,
  output logic [LANES*CTRL_BITS-1:0]     ctrl_out
);

  localparam int EXTRA_BITS = CTRL_BITS - 2;
  localparam int PAYLOAD_BITS = DATA_BITS + EXTRA_BITS;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                    valid [lane+1];
    logic                    flush [lane+1];
    logic [PAYLOAD_BITS-1:0] payload [lane+1];

    for (genvar stage = 0; stage <= lane; stage++) begin : g_stage
      logic                    valid_in;
      logic                    flush_in;
      logic [PAYLOAD_BITS-1:0] payload_in;
      logic [PAYLOAD_BITS-1:0] payload_q;
      logic                    payload_clk;

      if (stage == 0) begin : g_head
        assign valid_in = ctrl_in[0];
        assign flush_in = ctrl_in[1];
        if (EXTRA_BITS > 0) begin : g_extra
          assign payload_in = {lanes_in[lane*DATA_BITS +: DATA_BITS], ctrl_in[CTRL_BITS-1:2]};
        end else begin : g_data
          assign payload_in = lanes_in[lane*DATA_BITS +: DATA_BITS];
        end
      end else begin : g_body
        assign valid_in = valid[stage-1];
        assign flush_in = flush[stage-1];
        assign payload_in = payload[stage-1];
      end

      // VALID AND FLUSH
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid[stage] <= 1'b0;
          flush[stage] <= 1'b1;
        end else begin
          valid[stage] <= valid_in;
          flush[stage] <= flush_in;
        end
      end

      // PAYLOAD
      mxu_clock_gate u_gate (
        .clk       (clk),
        .enable    (valid_in),
        .scan_en   (scan_en),
        .gated_clk (payload_clk)
      );

      always_ff @(posedge payload_clk) begin
        payload_q <= payload_in;
      end

      assign payload[stage] = payload_q;
    end

    assign lanes_out[lane*DATA_BITS +: DATA_BITS] = payload[lane][PAYLOAD_BITS-1 -: DATA_BITS];
    if (EXTRA_BITS > 0) begin : g_extra
      assign ctrl_out[lane*CTRL_BITS +: CTRL_BITS] = {payload[lane][EXTRA_BITS-1:0], flush[lane], valid[lane]};
    end else begin : g_plain
      assign ctrl_out[lane*CTRL_BITS +: CTRL_BITS] = {flush[lane], valid[lane]};
    end
  end

endmodule

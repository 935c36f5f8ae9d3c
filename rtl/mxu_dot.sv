// Exact FP8 dot product of one beat in a fixed-point window.
module mxu_dot
  import mxu_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic                flush,
  input  logic                beat_valid,
  input  logic                b_valid,
  input  logic [31:0]         a_data,
  input  logic [31:0]         b_data,
  input  logic                a_format,
  input  logic                b_format,
  input  logic [3:0]          beat_tag,
  output logic                sum_valid,
  output logic [3:0]          sum_tag,
  output logic [SUM_BITS-1:0] sum,
  output logic                sum_zero,
  output logic                sum_nan,
  output logic                sum_pos_inf,
  output logic                sum_neg_inf,
  output logic                sum_neg_zero
);

  localparam int LANES = DOT_DEPTH;

  typedef struct packed {
    logic       sign;
    logic       nan;
    logic       inf;
    logic       zero;
    logic [3:0] significand;
    logic [4:0] scale;
  } fp8_t;

  // Values are significand * 2^(scale - 16), so a product lands at bit
  // scale_a + scale_b of the window, whose LSB is 2^-32.
  function automatic fp8_t decode(input logic [7:0] value, input logic e5m2);
    fp8_t result;
    logic [4:0] exponent;
    result.sign = value[7];
    result.zero = (value[6:0] == 7'd0);
    if (e5m2) begin
      exponent = value[6:2];
      result.nan = (exponent == 5'd31) && (value[1:0] != 2'd0);
      result.inf = (exponent == 5'd31) && (value[1:0] == 2'd0);
      result.significand = {1'b0, exponent != 5'd0, value[1:0]};
      result.scale = (exponent == 5'd0) ? 5'd0 : exponent - 5'd1;
    end else begin
      exponent = {1'b0, value[6:3]};
      result.nan = (value[6:0] == 7'h7F);
      result.inf = 1'b0;
      result.significand = {exponent != 5'd0, value[2:0]};
      result.scale = (exponent == 5'd0) ? 5'd7 : exponent + 5'd6;
    end
    return result;
  endfunction

  // LANE SELECT
  logic [8*LANES-1:0] a_lanes;
  logic [8*LANES-1:0] b_lanes;
  logic               lanes_valid;
  logic               lanes_b_valid;
  logic               lanes_final;

  if (DOT_DEPTH == 4) begin : g_full_beat
    assign a_lanes = a_data;
    assign b_lanes = b_data;
    assign lanes_valid = beat_valid;
    assign lanes_b_valid = b_valid;
    assign lanes_final = 1'b1;
  end else begin : g_half_beat
    logic second_half;
    logic half_b_valid;

    // The beat stays in the hop registers for two cycles, lanes 0 and 1
    // first, then lanes 2 and 3. The B valid of the first cycle is kept
    // because the hop valid is low in the second.
    always_ff @(posedge clk) begin
      second_half <= beat_valid & ~flush;
      half_b_valid <= b_valid;
    end

    assign a_lanes = second_half ? a_data[31:16] : a_data[15:0];
    assign b_lanes = second_half ? b_data[31:16] : b_data[15:0];
    assign lanes_valid = beat_valid | second_half;
    assign lanes_b_valid = second_half ? half_b_valid : b_valid;
    assign lanes_final = second_half;
  end

  // M STAGE
  logic [LANES-1:0][8:0] product_value;
  logic [LANES-1:0][5:0] product_scale;
  logic [LANES-1:0]      product_nan;
  logic [LANES-1:0]      product_inf;
  logic [LANES-1:0]      product_sign;
  logic [LANES-1:0]      product_neg_zero;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_product
    fp8_t       a_value;
    fp8_t       b_value;
    logic [7:0] b_byte;
    logic [7:0] magnitude;

    // A missing B beat counts as zero bytes
    assign b_byte = lanes_b_valid ? b_lanes[8*lane +: 8] : 8'h00;
    assign a_value = decode(a_lanes[8*lane +: 8], a_format);
    assign b_value = decode(b_byte, b_format);

    assign product_sign[lane] = a_value.sign ^ b_value.sign;
    assign product_nan[lane] = a_value.nan | b_value.nan
                             | (a_value.inf & b_value.zero)
                             | (a_value.zero & b_value.inf);
    assign product_inf[lane] = (a_value.inf | b_value.inf) & ~product_nan[lane];
    assign product_neg_zero[lane] = (a_value.zero | b_value.zero) & ~product_nan[lane]
                                  & product_sign[lane];

    assign magnitude = (a_value.nan | a_value.inf | b_value.nan | b_value.inf)
                     ? 8'd0 : a_value.significand * b_value.significand;
    assign product_value[lane] = product_sign[lane] ? -{1'b0, magnitude} : {1'b0, magnitude};
    assign product_scale[lane] = {1'b0, a_value.scale} + {1'b0, b_value.scale};
  end

  logic                  m_valid;
  logic                  m_final;
  logic [3:0]            m_tag;
  logic [LANES-1:0][8:0] m_value;
  logic [LANES-1:0][5:0] m_scale;
  logic                  m_nan;
  logic                  m_pos_inf;
  logic                  m_neg_inf;
  logic                  m_neg_zero;
  logic                  m_clk;

  always_ff @(posedge clk) begin
    m_valid <= lanes_valid & ~flush;
  end

  mxu_clock_gate u_m_gate (
    .clk       (clk),
    .enable    (lanes_valid),
    .scan_en   (scan_en),
    .gated_clk (m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_final <= lanes_final;
    m_tag <= beat_tag;
    m_value <= product_value;
    m_scale <= product_scale;
    m_nan <= |product_nan;
    m_pos_inf <= |(product_inf & ~product_sign);
    m_neg_inf <= |(product_inf & product_sign);
    m_neg_zero <= &product_neg_zero;
  end

  // S1 STAGE
  logic [LANES-1:0][SUM_BITS-1:0] aligned;
  logic [SUM_BITS-1:0]            partial_sum;
  logic [SUM_BITS-1:0]            partial_carry;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_align
    assign aligned[lane] = {{(SUM_BITS-9){m_value[lane][8]}}, m_value[lane]} << m_scale[lane];
  end

  if (LANES == 4) begin : g_compress
    logic [SUM_BITS-1:0] first_sum;
    logic [SUM_BITS-1:0] first_carry;

    assign first_sum = aligned[0] ^ aligned[1] ^ aligned[2];
    assign first_carry = ((aligned[0] & aligned[1]) | (aligned[0] & aligned[2])
                       | (aligned[1] & aligned[2])) << 1;
    assign partial_sum = first_sum ^ first_carry ^ aligned[3];
    assign partial_carry = ((first_sum & first_carry) | (first_sum & aligned[3])
                         | (first_carry & aligned[3])) << 1;
  end else begin : g_pair
    assign partial_sum = aligned[0];
    assign partial_carry = aligned[1];
  end

  logic                s1_valid;
  logic                s1_final;
  logic [3:0]          s1_tag;
  logic [SUM_BITS-1:0] s1_sum;
  logic [SUM_BITS-1:0] s1_carry;
  logic                s1_nan;
  logic                s1_pos_inf;
  logic                s1_neg_inf;
  logic                s1_neg_zero;
  logic                s1_clk;

  always_ff @(posedge clk) begin
    s1_valid <= m_valid & ~flush;
  end

  mxu_clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (m_valid),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_final <= m_final;
    s1_tag <= m_tag;
    s1_sum <= partial_sum;
    s1_carry <= partial_carry;
    s1_nan <= m_nan;
    s1_pos_inf <= m_pos_inf;
    s1_neg_inf <= m_neg_inf;
    s1_neg_zero <= m_neg_zero;
  end

  // S2 STAGE
  logic                merge_half;
  logic [SUM_BITS-1:0] held_sum;
  logic [SUM_BITS-1:0] merged_sum;
  logic [SUM_BITS-1:0] merged_carry;
  logic [SUM_BITS-1:0] total;
  logic                total_zero;

  // At depth 2 the first half sum waits in the output register and is added
  // to the second half, so the loop sees one exact sum per beat.
  assign merge_half = (DOT_DEPTH == 2) && s1_final;
  assign held_sum = merge_half ? sum : '0;
  assign merged_sum = s1_sum ^ s1_carry ^ held_sum;
  assign merged_carry = ((s1_sum & s1_carry) | (s1_sum & held_sum) | (s1_carry & held_sum)) << 1;
  assign total = merged_sum + merged_carry;

  // Zero test from the two addends, off the carry chain: the sum is zero
  // exactly when every bit's half sum equals the carry that an all-zero
  // result would need.
  assign total_zero = ((merged_sum ^ merged_carry) == ((merged_sum | merged_carry) << 1));

  logic s2_clk;

  always_ff @(posedge clk) begin
    sum_valid <= s1_valid & s1_final & ~flush;
  end

  mxu_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (s1_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    sum_tag <= s1_tag;
    sum <= total;
    sum_zero <= total_zero;
    sum_nan <= s1_nan | (merge_half & sum_nan);
    sum_pos_inf <= s1_pos_inf | (merge_half & sum_pos_inf);
    sum_neg_inf <= s1_neg_inf | (merge_half & sum_neg_inf);
    sum_neg_zero <= s1_neg_zero & (~merge_half | sum_neg_zero);
  end

endmodule

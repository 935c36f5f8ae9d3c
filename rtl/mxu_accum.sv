// Four-pass FP32 accumulate loop with one rounding per beat.
module mxu_accum
  import mxu_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    flush,
  input  logic                    sum_valid,
  input  logic [3:0]              sum_tag,   // pass[1:0], last, first
  input  logic [SUM_BITS-1:0]     sum,
  input  logic                    sum_zero,
  input  logic                    sum_nan,
  input  logic                    sum_pos_inf,
  input  logic                    sum_neg_inf,
  input  logic                    sum_neg_zero,
  input  logic [PASSES-1:0][31:0] c_staging,
  output logic [PASSES-1:0][31:0] d_staging,
  output logic                    result_last,
  output logic [1:0]              result_pass
);

  // The add works in a 95-bit frame. Either the sum stays at bits 92..27
  // and the accumulator is shifted right, or the accumulator sits at
  // 93..70 and the sum is shifted right, whichever has the larger exponent.
  // Bits shifted out are ORed into bit 0. The unshifted operand is exact
  // with bit 0 clear, so the frame holds the sum rounded to odd with at
  // least 26 significant bits, and the final rounding to nearest even is
  // the same as rounding the exact value.
  localparam int FRAME_BITS = 95;
  localparam int MAGNITUDE_BITS = SUM_BITS - 1;
  localparam logic [7:0] SUM_TOP_EXPONENT = 8'd161;   // biased exponent of 2^34
  localparam logic [6:0] EMPTY_COUNT = 7'd95;

  // Leading zeros of a 128-bit word by a tree of pairs. The count of a
  // group is only used while the group has a one.
  function automatic logic [6:0] leading_zeros(input logic [127:0] value);
    logic [127:0]      zero;
    logic [127:0][6:0] count;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      zero[bit_index] = ~value[bit_index];
      count[bit_index] = 7'd0;
    end
    for (int level = 1; level <= 7; level++) begin
      for (int group = 0; group < (128 >> level); group++) begin
        if (zero[2*group+1]) begin
          count[group] = count[2*group] | (7'd1 << (level - 1));
        end else begin
          count[group] = count[2*group+1];
        end
        zero[group] = zero[2*group+1] & zero[2*group];
      end
    end
    return count[0];
  endfunction

  // Group generate and propagate of bits [i:0] for every i, by a
  // Kogge-Stone tree.
  function automatic logic [2*FRAME_BITS-1:0] prefix_carries(input logic [FRAME_BITS-1:0] generate_bits,
                                                             input logic [FRAME_BITS-1:0] propagate_bits);
    logic [FRAME_BITS-1:0] group_generate;
    logic [FRAME_BITS-1:0] group_propagate;
    logic [FRAME_BITS-1:0] next_generate;
    logic [FRAME_BITS-1:0] next_propagate;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int distance = 1; distance < FRAME_BITS; distance = 2 * distance) begin
      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int bit_index = distance; bit_index < FRAME_BITS; bit_index++) begin
        next_generate[bit_index] = group_generate[bit_index]
                                 | (group_propagate[bit_index] & group_generate[bit_index - distance]);
        next_propagate[bit_index] = group_propagate[bit_index] & group_propagate[bit_index - distance];
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    return {group_generate, group_propagate};
  endfunction

  logic [PASSES-1:0][31:0] acc;

  // L1 READ AND UNPACK
  logic [1:0]                read_pass;
  logic [31:0]               x_bits;
  logic                      x_sign;
  logic [7:0]                x_exponent;
  logic                      x_zero;
  logic                      x_special;
  logic                      x_nan;
  logic                      x_inf;
  logic [23:0]               x_significand;
  logic                      x_on_top;
  logic [7:0]                anchor;
  logic [7:0]                x_shift_full;
  logic [6:0]                x_shift;
  logic [6:0]                sum_shift;
  logic                      sum_negative;
  logic [MAGNITUDE_BITS-1:0] sum_magnitude;
  logic                      pos_inf;
  logic                      neg_inf;

  assign read_pass = sum_tag[3:2];
  assign x_bits = sum_tag[0] ? c_staging[read_pass] : acc[read_pass];
  assign x_sign = x_bits[31];
  assign x_exponent = x_bits[30:23];

  // An FP32 subnormal C is taken as zero of its sign
  assign x_zero = (x_exponent == 8'd0);
  assign x_special = (x_exponent == 8'hFF);
  assign x_nan = x_special & (x_bits[22:0] != 23'd0);
  assign x_inf = x_special & (x_bits[22:0] == 23'd0);
  assign x_significand = (x_zero | x_special) ? 24'd0 : {1'b1, x_bits[22:0]};

  // A zero sum puts the accumulator on top, so that a small accumulator
  // passes through exactly.
  assign x_on_top = sum_zero | (x_exponent > SUM_TOP_EXPONENT);
  assign anchor = x_on_top ? x_exponent : SUM_TOP_EXPONENT;
  assign x_shift_full = anchor - x_exponent;
  assign x_shift = (x_shift_full > 8'd95) ? 7'd95 : x_shift_full[6:0];
  assign sum_shift = (x_exponent > SUM_TOP_EXPONENT) ? 7'(x_exponent - SUM_TOP_EXPONENT) : 7'd0;

  assign sum_negative = sum[SUM_BITS-1];
  assign sum_magnitude = sum_negative ? -sum[MAGNITUDE_BITS-1:0] : sum[MAGNITUDE_BITS-1:0];

  assign pos_inf = sum_pos_inf | (x_inf & ~x_sign);
  assign neg_inf = sum_neg_inf | (x_inf & x_sign);

  logic                      l1_valid;
  logic                      l1_last;
  logic [1:0]                l1_pass;
  logic [23:0]               l1_x_significand;
  logic                      l1_x_sign;
  logic [MAGNITUDE_BITS-1:0] l1_sum_magnitude;
  logic                      l1_sum_sign;
  logic [6:0]                l1_x_shift;
  logic [6:0]                l1_sum_shift;
  logic [7:0]                l1_anchor;
  logic                      l1_nan;
  logic                      l1_inf;
  logic                      l1_inf_sign;
  logic                      l1_zero_sign;
  logic                      l1_clk;

  always_ff @(posedge clk) begin
    l1_valid <= sum_valid & ~flush;
  end

  mxu_clock_gate u_l1_gate (
    .clk       (clk),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (l1_clk)
  );

  always_ff @(posedge l1_clk) begin
    l1_last <= sum_tag[1];
    l1_pass <= read_pass;
    l1_x_significand <= x_significand;
    l1_x_sign <= x_sign;
    l1_sum_magnitude <= sum_magnitude;
    l1_sum_sign <= sum_negative;
    l1_x_shift <= x_shift;
    l1_sum_shift <= sum_shift;
    l1_anchor <= anchor;
    l1_nan <= sum_nan | x_nan | (pos_inf & neg_inf);
    l1_inf <= pos_inf | neg_inf;
    l1_inf_sign <= neg_inf;
    l1_zero_sign <= x_zero & x_sign & sum_zero & sum_neg_zero;
  end

  // L2 ALIGN
  logic [6:0]            x_drop;
  logic [6:0]            sum_drop;
  logic                  x_lost;
  logic                  sum_lost;
  logic [FRAME_BITS-1:0] x_frame;
  logic [FRAME_BITS-1:0] sum_frame;
  logic                  subtract;
  logic [FRAME_BITS-1:0] addend;
  logic [FRAME_BITS-1:0] bit_generate;
  logic [FRAME_BITS-1:0] bit_propagate;

  assign x_drop = (l1_x_shift > 7'd70) ? l1_x_shift - 7'd70 : 7'd0;
  assign sum_drop = (l1_sum_shift > 7'd27) ? l1_sum_shift - 7'd27 : 7'd0;
  assign x_lost = |(l1_x_significand & ~({24{1'b1}} << x_drop));
  assign sum_lost = |(l1_sum_magnitude & ~({MAGNITUDE_BITS{1'b1}} << sum_drop));
  assign x_frame = ({1'b0, l1_x_significand, 70'd0} >> l1_x_shift) | FRAME_BITS'(x_lost);
  assign sum_frame = ({2'd0, l1_sum_magnitude, 27'd0} >> l1_sum_shift) | FRAME_BITS'(sum_lost);

  // Operands of the L3 adder, inverted here for a subtraction
  assign subtract = l1_x_sign ^ l1_sum_sign;
  assign addend = subtract ? ~sum_frame : sum_frame;
  assign bit_generate = x_frame & addend;
  assign bit_propagate = x_frame ^ addend;

  logic                  l2_valid;
  logic                  l2_last;
  logic [1:0]            l2_pass;
  logic                  l2_subtract;
  logic [FRAME_BITS-1:0] l2_generate;
  logic [FRAME_BITS-1:0] l2_propagate;
  logic                  l2_x_sign;
  logic                  l2_sum_sign;
  logic [7:0]            l2_anchor;
  logic                  l2_nan;
  logic                  l2_inf;
  logic                  l2_inf_sign;
  logic                  l2_zero_sign;
  logic                  l2_clk;

  always_ff @(posedge clk) begin
    l2_valid <= l1_valid & ~flush;
  end

  mxu_clock_gate u_l2_gate (
    .clk       (clk),
    .enable    (l1_valid),
    .scan_en   (scan_en),
    .gated_clk (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_last <= l1_last;
    l2_pass <= l1_pass;
    l2_subtract <= subtract;
    l2_generate <= bit_generate;
    l2_propagate <= bit_propagate;
    l2_x_sign <= l1_x_sign;
    l2_sum_sign <= l1_sum_sign;
    l2_anchor <= l1_anchor;
    l2_nan <= l1_nan;
    l2_inf <= l1_inf;
    l2_inf_sign <= l1_inf_sign;
    l2_zero_sign <= l1_zero_sign;
  end

  // L3 ADD AND COUNT
  // One prefix tree gives both a + b and a + b + 1. For a subtraction
  // a + ~b + 1 is x - sum when it carries out, and ~(a + ~b) is sum - x
  // otherwise, so no second adder or negation is needed.
  logic [FRAME_BITS-1:0] group_generate;
  logic [FRAME_BITS-1:0] group_propagate;
  logic [FRAME_BITS-1:0] total_plain;
  logic [FRAME_BITS-1:0] total_plus_one;
  logic                  no_borrow;
  logic [FRAME_BITS-1:0] magnitude;
  logic                  magnitude_sign;
  logic [6:0]            magnitude_zeros;

  assign {group_generate, group_propagate} = prefix_carries(l2_generate, l2_propagate);
  assign total_plain = l2_propagate ^ {group_generate[FRAME_BITS-2:0], 1'b0};
  assign total_plus_one = l2_propagate ^ {group_generate[FRAME_BITS-2:0] | group_propagate[FRAME_BITS-2:0], 1'b1};
  assign no_borrow = group_generate[FRAME_BITS-1] | group_propagate[FRAME_BITS-1];
  assign magnitude = !l2_subtract ? total_plain
                   : no_borrow ? total_plus_one
                   : ~total_plain;
  assign magnitude_sign = (l2_subtract & ~no_borrow) ? l2_sum_sign : l2_x_sign;

  // Padding below the frame caps the count at 95 for a zero result
  assign magnitude_zeros = leading_zeros({magnitude, 1'b1, 32'd0});

  logic                  l3_valid;
  logic                  l3_last;
  logic [1:0]            l3_pass;
  logic [FRAME_BITS-1:0] l3_magnitude;
  logic                  l3_sign;
  logic [6:0]            l3_zeros;
  logic [7:0]            l3_anchor;
  logic                  l3_nan;
  logic                  l3_inf;
  logic                  l3_inf_sign;
  logic                  l3_zero_sign;
  logic                  l3_clk;

  always_ff @(posedge clk) begin
    l3_valid <= l2_valid & ~flush;
  end

  mxu_clock_gate u_l3_gate (
    .clk       (clk),
    .enable    (l2_valid),
    .scan_en   (scan_en),
    .gated_clk (l3_clk)
  );

  always_ff @(posedge l3_clk) begin
    l3_last <= l2_last;
    l3_pass <= l2_pass;
    l3_magnitude <= magnitude;
    l3_sign <= magnitude_sign;
    l3_zeros <= magnitude_zeros;
    l3_anchor <= l2_anchor;
    l3_nan <= l2_nan;
    l3_inf <= l2_inf;
    l3_inf_sign <= l2_inf_sign;
    l3_zero_sign <= l2_zero_sign;
  end

  // L4 NORMALIZE AND ROUND
  logic [FRAME_BITS-1:0] normalized;
  logic                  round_up;
  logic [23:0]           rounded;
  logic [9:0]            result_exponent;
  logic [31:0]           result;

  assign normalized = l3_magnitude << l3_zeros;
  assign round_up = normalized[70] & ((|normalized[69:0]) | normalized[71]);
  assign rounded = {1'b0, normalized[93:71]} + 24'(round_up);

  // Biased exponent of the rounded value: the leading one at frame bit
  // 94 - zeros weighs 2^(anchor - 127 + 1 - zeros), and a carry out of the
  // fraction doubles it.
  assign result_exponent = {2'd0, l3_anchor} + 10'd1 - {3'd0, l3_zeros} + {9'd0, rounded[23]};

  always_comb begin
    if (l3_nan) begin
      result = 32'h7FC0_0000;
    end else if (l3_inf) begin
      result = {l3_inf_sign, 8'hFF, 23'd0};
    end else if (l3_zeros == EMPTY_COUNT) begin
      result = {l3_zero_sign, 31'd0};
    end else if (result_exponent[9] || result_exponent == 10'd0) begin
      result = {l3_sign, 31'd0};
    end else if (result_exponent >= 10'd255) begin
      result = {l3_sign, 8'hFF, 23'd0};
    end else begin
      result = {l3_sign, result_exponent[7:0], rounded[22:0]};
    end
  end

  // ACCUMULATOR AND D STAGING WRITE
  assign result_last = l3_valid & l3_last;
  assign result_pass = l3_pass;

  for (genvar pass = 0; pass < PASSES; pass++) begin : g_pass
    logic        acc_clk;
    logic        d_clk;
    logic [31:0] acc_value;
    logic [31:0] d_value;

    mxu_clock_gate u_acc_gate (
      .clk       (clk),
      .enable    (l3_valid && l3_pass == pass),
      .scan_en   (scan_en),
      .gated_clk (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      acc_value <= result;
    end

    assign acc[pass] = acc_value;

    mxu_clock_gate u_d_gate (
      .clk       (clk),
      .enable    (result_last && l3_pass == pass),
      .scan_en   (scan_en),
      .gated_clk (d_clk)
    );

    always_ff @(posedge d_clk) begin
      d_value <= result;
    end

    assign d_staging[pass] = d_value;
  end

endmodule

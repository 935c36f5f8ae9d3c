// One array element with its hop registers, chains and staging.
module mxu_element
  import mxu_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [2:0]             array_row,
  input  logic [31:0]            a_in_data,
  input  logic [A_CTRL_BITS-1:0] a_in_ctrl,
  output logic [31:0]            a_out_data,
  output logic [A_CTRL_BITS-1:0] a_out_ctrl,
  input  logic [31:0]            b_in_data,
  input  logic [B_CTRL_BITS-1:0] b_in_ctrl,
  output logic [31:0]            b_out_data,
  output logic [B_CTRL_BITS-1:0] b_out_ctrl,
  input  logic [31:0]            c_in_data,
  input  logic [C_CTRL_BITS-1:0] c_in_ctrl,
  output logic [31:0]            c_out_data,
  output logic [C_CTRL_BITS-1:0] c_out_ctrl,
  input  logic [31:0]            d_in_data,
  input  logic [D_CTRL_BITS-1:0] d_in_ctrl,
  output logic [31:0]            d_out_data,
  output logic [D_CTRL_BITS-1:0] d_out_ctrl
);

  // A AND B HOPS
  logic                   a_load;
  logic                   b_load;
  logic [31:0]            a_data;
  logic [A_CTRL_BITS-1:0] a_ctrl;
  logic [31:0]            b_data;
  logic [B_CTRL_BITS-1:0] b_ctrl;

  assign a_load = a_in_ctrl[A_VALID] | a_in_ctrl[A_FLUSH];
  assign b_load = b_in_ctrl[B_VALID] | b_in_ctrl[B_FLUSH];

  always_ff @(posedge clk) begin
    a_ctrl[A_FLUSH:A_VALID] <= a_in_ctrl[A_FLUSH:A_VALID];
    if (a_load) begin
      a_data <= a_in_data;
      a_ctrl[A_CTRL_BITS-1:A_FIRST] <= a_in_ctrl[A_CTRL_BITS-1:A_FIRST];
    end
  end

  always_ff @(posedge clk) begin
    b_ctrl <= b_in_ctrl;
    if (b_load) begin
      b_data <= b_in_data;
    end
  end

  assign a_out_data = a_data;
  assign a_out_ctrl = a_ctrl;
  assign b_out_data = b_data;
  assign b_out_ctrl = b_ctrl;

  // C CHAIN
  // The chain data is clock gated by the incoming valid and flush, which
  // takes the place of the hold mux. Valid and flush themselves load every
  // cycle.
  logic [31:0]                c_data;
  logic [C_FLUSH:C_VALID]     c_flow;
  logic [C_CTRL_BITS-1:C_ROW] c_tag;
  logic [C_CTRL_BITS-1:0]     c_ctrl;
  logic                       c_chain_clk;

  always_ff @(posedge clk) begin
    c_flow <= c_in_ctrl[C_FLUSH:C_VALID];
  end

  mxu_clock_gate u_c_chain_gate (
    .clk       (clk),
    .enable    (c_in_ctrl[C_VALID] | c_in_ctrl[C_FLUSH]),
    .scan_en   (scan_en),
    .gated_clk (c_chain_clk)
  );

  always_ff @(posedge c_chain_clk) begin
    c_data <= c_in_data;
    c_tag <= c_in_ctrl[C_CTRL_BITS-1:C_ROW];
  end

  assign c_ctrl = {c_tag, c_flow};
  assign c_out_data = c_data;
  assign c_out_ctrl = c_ctrl;

  // C STAGING
  logic                    c_hit;
  logic [PASSES-1:0][31:0] c_staging;

  assign c_hit = c_ctrl[C_VALID] && (c_ctrl[C_PASS-1:C_ROW] == array_row);

  for (genvar pass = 0; pass < PASSES; pass++) begin : g_c_staging
    logic        c_staging_clk;
    logic [31:0] c_value;

    mxu_clock_gate u_c_staging_gate (
      .clk       (clk),
      .enable    (c_hit && c_ctrl[C_PASS+1:C_PASS] == pass),
      .scan_en   (scan_en),
      .gated_clk (c_staging_clk)
    );

    always_ff @(posedge c_staging_clk) begin
      c_value <= c_data;
    end

    assign c_staging[pass] = c_value;
  end

  // ELEMENT FLUSH
  logic flush;

  assign flush = a_ctrl[A_FLUSH] | b_ctrl[B_FLUSH] | c_ctrl[C_FLUSH] | d_out_ctrl[D_FLUSH];

  // DOT PRODUCT AND LOOP
  logic                    sum_valid;
  logic [3:0]              sum_tag;
  logic [SUM_BITS-1:0]     sum;
  logic                    sum_zero;
  logic                    sum_nan;
  logic                    sum_pos_inf;
  logic                    sum_neg_inf;
  logic                    sum_neg_zero;
  logic [PASSES-1:0][31:0] d_staging;
  logic                    result_last;
  logic [1:0]              result_pass;

  mxu_dot u_dot (
    .clk          (clk),
    .scan_en      (scan_en),
    .flush        (flush),
    .beat_valid   (a_ctrl[A_VALID]),
    .b_valid      (b_ctrl[B_VALID]),
    .a_data       (a_data),
    .b_data       (b_data),
    .a_format     (a_ctrl[A_A_FORMAT]),
    .b_format     (a_ctrl[A_B_FORMAT]),
    .beat_tag     (a_ctrl[A_PASS+1:A_FIRST]),
    .sum_valid    (sum_valid),
    .sum_tag      (sum_tag),
    .sum          (sum),
    .sum_zero     (sum_zero),
    .sum_nan      (sum_nan),
    .sum_pos_inf  (sum_pos_inf),
    .sum_neg_inf  (sum_neg_inf),
    .sum_neg_zero (sum_neg_zero)
  );

  mxu_accum u_accum (
    .clk          (clk),
    .scan_en      (scan_en),
    .flush        (flush),
    .sum_valid    (sum_valid),
    .sum_tag      (sum_tag),
    .sum          (sum),
    .sum_zero     (sum_zero),
    .sum_nan      (sum_nan),
    .sum_pos_inf  (sum_pos_inf),
    .sum_neg_inf  (sum_neg_inf),
    .sum_neg_zero (sum_neg_zero),
    .c_staging    (c_staging),
    .d_staging    (d_staging),
    .result_last  (result_last),
    .result_pass  (result_pass)
  );

  // D INSERTION
  // A result waits in D staging until its slot in the chain passes, which
  // is 14*(p>>1) + 2r cycles at depth 4. At depth 2 the same row-major
  // slots come 30 cycles later in the product, which gives a wait of
  // 12*(p>>1) - (p&1) + 1 + 2r cycles.
  function automatic logic [4:0] insert_delay(input logic [1:0] pass, input logic [2:0] row);
    logic [4:0] base;
    if (DOT_DEPTH == 4) begin
      base = pass[1] ? 5'd14 : 5'd0;
    end else begin
      base = (pass[1] ? 5'd13 : 5'd1) - {4'd0, pass[0]};
    end
    return base + {1'b0, row, 1'b0};
  endfunction

  logic [PASSES-1:0]      pending;
  logic [PASSES-1:0][4:0] countdown;
  logic [PASSES-1:0]      due;
  logic                   insert;
  logic [1:0]             insert_pass;

  for (genvar pass = 0; pass < PASSES; pass++) begin : g_insert
    assign due[pass] = pending[pass] && countdown[pass] == 5'd0;

    always_ff @(posedge clk) begin
      if (flush) begin
        pending[pass] <= 1'b0;
        countdown[pass] <= 5'd0;
      end else if (result_last && result_pass == pass) begin
        pending[pass] <= 1'b1;
        countdown[pass] <= insert_delay(2'(pass), array_row);
      end else if (due[pass]) begin
        pending[pass] <= 1'b0;
      end else if (pending[pass]) begin
        countdown[pass] <= countdown[pass] - 5'd1;
      end
    end
  end

  always_comb begin
    insert_pass = 2'd0;
    for (int pass = PASSES - 1; pass >= 0; pass--) begin
      if (due[pass]) begin
        insert_pass = 2'(pass);
      end
    end
  end

  assign insert = (|due) & ~flush;

  // D CHAIN
  logic [31:0] d_data;
  logic        d_chain_clk;

  always_ff @(posedge clk) begin
    d_out_ctrl[D_VALID] <= insert ? 1'b1 : d_in_ctrl[D_VALID];
    d_out_ctrl[D_FLUSH] <= insert ? 1'b0 : d_in_ctrl[D_FLUSH];
  end

  mxu_clock_gate u_d_chain_gate (
    .clk       (clk),
    .enable    (insert | d_in_ctrl[D_VALID] | d_in_ctrl[D_FLUSH]),
    .scan_en   (scan_en),
    .gated_clk (d_chain_clk)
  );

  always_ff @(posedge d_chain_clk) begin
    d_data <= insert ? d_staging[insert_pass] : d_in_data;
  end

  assign d_out_data = d_data;

endmodule

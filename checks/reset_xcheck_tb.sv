// Power-up with every register unknown, both resets asserted and released, idle ports after that.
`timescale 1ns/1ps

module reset_xcheck_tb;
  import mxu_pkg::*;

  localparam real CORE_PERIOD = 0.889;
  localparam real RING_PERIOD = 5.0;
  localparam int  CORE_RESET_CYCLES = 24;
  localparam int  RING_RESET_CYCLES = 5;
  localparam int  IDLE_CYCLES = 300;
  localparam int  SETTLE_EDGES = 2;       // edges in reset before the outputs must be known

  logic                       clk = 1'b0;
  logic                       ring_clk = 1'b0;
  logic                       rst_n;
  logic                       ring_rst_n;
  logic                       a_valid;
  logic [31:0]                a_instr;
  logic [ROWS*LANE_BITS-1:0]  a_data;
  logic                       b_valid;
  logic [COLS*LANE_BITS-1:0]  b_data;
  logic                       c_valid;
  logic [COLS*LANE_BITS-1:0]  c_data;
  logic                       d_valid;
  logic [COLS*LANE_BITS-1:0]  d_data;
  logic                       ring_in_valid;
  logic [31:0]                ring_in_data;
  logic                       ring_out_valid;
  logic [31:0]                ring_out_data;
  logic [SCAN_CHAINS-1:0]     scan_out;

  mxu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .a_valid        (a_valid),
    .a_instr        (a_instr),
    .a_data         (a_data),
    .b_valid        (b_valid),
    .b_data         (b_data),
    .c_valid        (c_valid),
    .c_data         (c_data),
    .d_valid        (d_valid),
    .d_data         (d_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // The ring clock starts out of phase so that no edge of the two clocks coincides.
  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    #1.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // STIMULUS
  // Data buses stay unknown throughout, since no valid is ever high. The valids are unknown while
  // their domain is in reset, where the specification has the ports take nothing.
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    a_instr = 'x;
    a_data = 'x;
    b_data = 'x;
    c_data = 'x;
    ring_in_data = 'x;
    {a_valid, b_valid, c_valid, ring_in_valid} = 'x;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    {a_valid, b_valid, c_valid} = '0;
    $display("core reset: released at %0.3f ns", $realtime);
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b0;
    $display("ring reset: released at %0.3f ns", $realtime);
  end

  // CHECKS
  // Outputs are sampled at the falling edge, from the settle edges onwards. With no transfer sent,
  // both valids must stay 0 and both data buses 0.
  int core_samples;
  int core_faults;
  int ring_samples;
  int ring_faults;
  real core_first_fault = -1.0;
  real ring_first_fault = -1.0;

  initial begin
    repeat (SETTLE_EDGES) @(posedge clk);
    forever begin
      @(negedge clk);
      core_samples++;
      if (d_valid !== 1'b0 || d_data !== '0) begin
        if (core_faults == 0) begin
          core_first_fault = $realtime;
          $display("core fault at %0.3f ns: d_valid %b, d_data %h", $realtime, d_valid, d_data);
        end
        core_faults++;
      end
    end
  end

  initial begin
    repeat (SETTLE_EDGES) @(posedge ring_clk);
    forever begin
      @(negedge ring_clk);
      ring_samples++;
      if (ring_out_valid !== 1'b0 || ring_out_data !== '0) begin
        if (ring_faults == 0) begin
          ring_first_fault = $realtime;
          $display("ring fault at %0.3f ns: ring_out_valid %b, ring_out_data %h", $realtime, ring_out_valid,
                   ring_out_data);
        end
        ring_faults++;
      end
    end
  end

  // RESULTS
  initial begin
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("core outputs: %0d samples, %0d with d_valid or d_data unknown or not 0", core_samples, core_faults);
    $display("ring outputs: %0d samples, %0d with ring_out_valid or ring_out_data unknown or not 0",
             ring_samples, ring_faults);
    if (core_faults != 0 || ring_faults != 0) begin
      $error("reset xcheck: outputs unknown or active after reset");
    end
    $finish;
  end

endmodule

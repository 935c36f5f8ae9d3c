// Two-flop synchronizer for one level signal from another clock domain.
module mxu_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic [1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[0], async_in};
  end

  assign sync_out = stages[1];

endmodule

// Reset synchronizer with asynchronous assertion, synchronous release and a test bypass.
module mxu_reset_sync (
  input  logic clk,
  input  logic rst_n,        // pin reset, asynchronous
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // In test the pin reset drives the core directly, so scan controls it.
  assign rst_sync_n = test_mode ? rst_n : stages[1];

endmodule

// Configuration ring node with its registers and the CONFIG request to the core.
module mxu_ring
  import mxu_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,      // synchronized ring reset
  input  logic                   scan_en,

  // RING PORTS
  input  logic                   ring_in_valid,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [31:0]            ring_out_data,

  // CONFIG CROSSING
  output logic                   config_request,
  output logic [CONFIG_BITS-1:0] config_word,
  input  logic                   config_ack,      // clk domain
  input  logic                   config_stale     // clk domain
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [6:0] HOPS_RESPONSE = 7'd127;

  // FLIT FIELDS
  logic        flit_write;
  logic [6:0]  flit_hops;
  logic [7:0]  flit_address;
  logic [15:0] flit_data;

  assign flit_write = ring_in_data[31];
  assign flit_hops = ring_in_data[30:24];
  assign flit_address = ring_in_data[23:16];
  assign flit_data = ring_in_data[15:0];

  // HANDSHAKE STATE
  logic                   ack_sync;
  logic                   stale_sync;
  logic                   pending;
  logic                   busy;
  logic                   resend;
  logic                   dropped;
  logic [CONFIG_BITS-1:0] config_held;

  mxu_sync u_ack_sync (
    .clk      (ring_clk),
    .async_in (config_ack),
    .sync_out (ack_sync)
  );

  mxu_sync u_stale_sync (
    .clk      (ring_clk),
    .async_in (config_stale),
    .sync_out (stale_sync)
  );

  assign pending = config_request || ack_sync;
  assign busy = pending || resend || stale_sync;

  // REGISTER ACCESS
  logic                   served;
  logic                   config_write;
  logic                   write_taken;
  logic                   write_dropped;
  logic                   start;
  logic [CONFIG_BITS-1:0] start_word;
  logic [15:0]            read_data;

  assign served = ring_rst_n && ring_in_valid && (flit_hops == '0);
  assign config_write = served && flit_write && (flit_address == ADDRESS_CONFIG);
  assign write_taken = config_write && !busy;
  assign write_dropped = config_write && busy;

  // After a ring reset the reset value is sent once the old transfer is over, and after a core reset the held
  // word is sent again.
  assign start = write_taken || (ring_rst_n && (resend || stale_sync) && !pending);
  assign start_word = write_taken ? flit_data[CONFIG_BITS-1:0] : config_held;

  always_comb begin
    case (flit_address)
      ADDRESS_ID:     read_data = RING_ID;
      ADDRESS_CONFIG: read_data = 16'(write_taken ? flit_data[CONFIG_BITS-1:0] : config_held);
      ADDRESS_STATUS: read_data = {14'd0, dropped, busy};
      default:        read_data = 16'd0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_held <= CONFIG_RESET[CONFIG_BITS-1:0];
      resend <= 1'b1;
      dropped <= 1'b0;
    end else begin
      if (write_taken) begin
        config_held <= flit_data[CONFIG_BITS-1:0];
      end
      if (start) begin
        resend <= 1'b0;
      end
      if (write_taken) begin
        dropped <= 1'b0;
      end else if (write_dropped) begin
        dropped <= 1'b1;
      end
    end
  end

  // REQUEST
  // A ring reset drops the request, but the word stays put until the
  // acknowledge is seen low, so the core never samples it while it changes.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_request <= 1'b0;
    end else if (start) begin
      config_request <= 1'b1;
    end else if (ack_sync) begin
      config_request <= 1'b0;
    end
  end

  logic word_clk;

  mxu_clock_gate u_word_gate (
    .clk       (ring_clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    config_word <= start_word;
  end

  // FLIT OUTPUT
  logic [31:0] flit_out;

  always_comb begin
    if (flit_hops == '0) begin
      flit_out = {flit_write, HOPS_RESPONSE, flit_address, read_data};
    end else if (flit_hops == HOPS_RESPONSE) begin
      flit_out = ring_in_data;
    end else begin
      flit_out = {flit_write, flit_hops - 7'd1, flit_address, flit_data};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= ring_in_valid ? flit_out : '0;
    end
  end

endmodule

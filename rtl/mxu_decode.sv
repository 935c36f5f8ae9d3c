// Instruction decoder and pass sequencer of the operand path.
module mxu_decode
  import mxu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,           // synchronized core reset

  // OPERAND PORTS
  input  logic                          a_valid,
  input  logic [31:0]                   a_instr,
  input  logic                          b_valid,

  // CONFIG CROSSING
  input  logic                          config_request,  // ring_clk domain
  input  logic [CONFIG_BITS-1:0]        config_word,     // held by the ring while requested
  output logic                          config_ack,
  output logic                          config_stale,    // set by a core reset until a word is loaded

  // RESET FLUSH
  output logic                          accept,
  output logic                          c_flush_done,    // ROWS cycles ahead of accept

  // INPUT REGISTER STAGE
  output logic [ROWS*$clog2(ROWS)-1:0]  a_select,        // held for the whole product
  output logic [COLS*$clog2(COLS)-1:0]  b_select,
  output logic                          a_keep,
  output logic                          b_keep,
  output logic                          beat_valid,

  // DECODE REGISTERS
  output logic [A_CTRL_BITS-1:0]        a_ctrl,
  output logic [B_CTRL_BITS-1:0]        b_ctrl
);

  localparam int SELECT_BITS = $clog2(ROWS);
  localparam int WINDOW_BITS = $clog2(PRODUCT_CYCLES);
  localparam int LAST_BEAT_CYCLE = (BEATS - 1) * BEAT_SPACING;

  // FLUSH COUNTER
  logic [$clog2(FLUSH_CYCLES)-1:0] flush_count;

  // The C chains stop flushing ROWS cycles ahead of the first accepted beat. Their last flush climbs one row a
  // cycle, and it would otherwise still be passing the north rows when the first operand beats reach them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_count <= '0;
      accept <= 1'b0;
      c_flush_done <= 1'b0;
    end else if (!accept) begin
      flush_count <= flush_count + 1'b1;
      if (flush_count == $bits(flush_count)'(FLUSH_CYCLES - 1 - ROWS)) begin
        c_flush_done <= 1'b1;
      end
      if (flush_count == $bits(flush_count)'(FLUSH_CYCLES - 1)) begin
        accept <= 1'b1;
      end
    end
  end

  // INPUT REGISTERS
  logic a_valid_q;
  logic b_valid_q;
  logic flush_q;
  logic start_q;
  logic start_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
      flush_q <= 1'b1;
      start_q <= 1'b0;
    end else begin
      a_valid_q <= a_valid && accept;
      b_valid_q <= b_valid && accept;
      flush_q <= !accept;
      start_q <= start_next;
    end
  end

  // PRODUCT WINDOW
  logic                   active;
  logic                   active_next;
  logic [WINDOW_BITS-1:0] window_count;
  logic                   in_window;
  logic [WINDOW_BITS-1:0] window_now;
  logic [4:0]             beat;

  assign in_window = start_q || active;
  assign window_now = start_q ? '0 : window_count;
  assign beat_valid = in_window && ((window_now & WINDOW_BITS'(BEAT_SPACING - 1)) == '0);
  assign beat = 5'(window_now >> $clog2(BEAT_SPACING));
  assign active_next = in_window && (window_now != WINDOW_BITS'(PRODUCT_CYCLES - 1));

  // The start of a product is decided while its beat 0 is at the ports, so
  // the broadcast and permutation selects come straight from registers.
  assign start_next = a_valid && accept && !active_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      window_count <= '0;
    end else if (in_window) begin
      active <= active_next;
      window_count <= window_now + 1'b1;
    end
  end

  // ACTIVE CONFIGURATION
  logic [CONFIG_BITS-1:0] config_active;
  logic                   request_sync;
  logic                   boundary;
  logic                   config_load;

  mxu_sync u_request_sync (
    .clk      (clk),
    .async_in (config_request),
    .sync_out (request_sync)
  );

  // After a core reset the stale flag asks the ring to send CONFIG again. The word is also loaded while the
  // acknowledge is still high from before the reset, because the ring holds it until it sees the acknowledge low.
  assign boundary = !in_window || (window_now >= WINDOW_BITS'(LAST_BEAT_CYCLE));
  assign config_load = boundary && request_sync && (!config_ack || config_stale);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_active <= CONFIG_RESET[CONFIG_BITS-1:0];
      config_ack <= config_ack && request_sync;
      config_stale <= 1'b1;
    end else begin
      if (config_load) begin
        config_active <= config_word;
        config_ack <= 1'b1;
        config_stale <= 1'b0;
      end else if (!request_sync) begin
        config_ack <= 1'b0;
      end
    end
  end

  // PRODUCT FIELDS
  logic [1:0] bcast_size;
  logic [2:0] bcast_block;
  logic [2:0] pattern;
  logic       a_format;
  logic       b_format;

  assign bcast_size = config_active[CONFIG_BCAST_ENABLE] ? a_instr[INSTR_BCAST_SIZE +: 2] : 2'd0;
  assign bcast_block = a_instr[INSTR_BCAST_BLOCK +: 3];
  assign pattern = config_active[CONFIG_PERMUTE_ENABLE] ? a_instr[INSTR_B_PATTERN +: 3] : 3'd0;

  // LANE SELECTS
  logic [ROWS*SELECT_BITS-1:0] a_select_new;
  logic [COLS*SELECT_BITS-1:0] b_select_new;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      logic [2:0] lane;
      lane = 3'(row);
      case (bcast_size)
        2'd1:    a_select_new[row*SELECT_BITS +: SELECT_BITS] = {bcast_block[0], lane[1:0]};
        2'd2:    a_select_new[row*SELECT_BITS +: SELECT_BITS] = {bcast_block[1:0], lane[0]};
        2'd3:    a_select_new[row*SELECT_BITS +: SELECT_BITS] = bcast_block;
        default: a_select_new[row*SELECT_BITS +: SELECT_BITS] = lane;
      endcase
    end
  end

  always_comb begin
    for (int column = 0; column < COLS; column++) begin
      logic [2:0] lane;
      lane = 3'(column);
      case (pattern)
        3'd0:    b_select_new[column*SELECT_BITS +: SELECT_BITS] = lane;
        3'd1:    b_select_new[column*SELECT_BITS +: SELECT_BITS] = {1'b0, lane[1:0]};
        3'd2:    b_select_new[column*SELECT_BITS +: SELECT_BITS] = {1'b1, lane[1:0]};
        3'd3:    b_select_new[column*SELECT_BITS +: SELECT_BITS] = lane + 3'd2;
        default: b_select_new[column*SELECT_BITS +: SELECT_BITS] = {pattern[1:0], lane[0]};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_next) begin
      a_select <= a_select_new;
      b_select <= b_select_new;
      a_format <= config_active[CONFIG_FORMAT_OVERRIDE] ? config_active[CONFIG_A_FORMAT] : a_instr[INSTR_A_FORMAT];
      b_format <= config_active[CONFIG_FORMAT_OVERRIDE] ? config_active[CONFIG_B_FORMAT] : a_instr[INSTR_B_FORMAT];
    end
  end

  assign a_keep = a_valid_q;
  assign b_keep = b_valid_q;

  // DECODE REGISTERS
  logic [2:0] kstep;

  assign kstep = beat[4:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_ctrl[A_VALID] <= 1'b0;
      a_ctrl[A_FLUSH] <= 1'b1;
      b_ctrl[B_VALID] <= 1'b0;
      b_ctrl[B_FLUSH] <= 1'b1;
    end else begin
      a_ctrl[A_VALID] <= beat_valid;
      a_ctrl[A_FLUSH] <= flush_q;
      b_ctrl[B_VALID] <= beat_valid;
      b_ctrl[B_FLUSH] <= flush_q;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      a_ctrl[A_FIRST] <= kstep == '0;
      a_ctrl[A_LAST] <= kstep == 3'(KSTEPS - 1);
      a_ctrl[A_PASS +: 2] <= beat[1:0];
      a_ctrl[A_A_FORMAT] <= a_format;
      a_ctrl[A_B_FORMAT] <= b_format;
    end
  end

endmodule

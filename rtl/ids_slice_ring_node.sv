// --------------------------------------------------------------------
// ids_slice_ring_node.sv
// Register ring node and ring side of the crossing
// --------------------------------------------------------------------

module ids_slice_ring_node
  import ids_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Ring ports
  input  logic                  ring_in_valid,
  input  logic [RING_BITS-1:0]  ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_BITS-1:0]  ring_out_data,

  // Core reset state, from the core clock domain
  input  logic                  core_rst_n,

  // Crossing to the bus master
  output logic                  cross_request,
  output logic                  cross_write,
  output logic [6:0]            cross_address,
  output logic [15:0]           cross_write_data,
  input  logic                  cross_ack,
  input  logic                  cross_error,
  input  logic [15:0]           cross_read_data
);

  localparam int QUEUE_DEPTH = 4;
  localparam int ACCESS_BITS = 1 + 7 + 16;

  typedef enum logic [1:0] {
    WAIT_ACK_LOW,
    IDLE,
    REQUEST
  } state_t;

  // --------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------

  logic ack_seen;
  logic core_running;
  logic core_in_reset;

  ids_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk),
    .d   (cross_ack),
    .q   (ack_seen)
  );

  ids_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (clk),
    .d   (core_rst_n),
    .q   (core_running)
  );

  assign core_in_reset = !core_running;

  // --------------------------------------------------------------------
  // Frame parsing
  // --------------------------------------------------------------------

  logic       expect_data;
  logic       header;
  logic       data_word;
  logic       header_done;
  logic [1:0] header_op;
  logic [5:0] header_hop;
  logic [6:0] header_address;

  // Words run back to back within and between frames, so a node that
  // leaves reset amid traffic cannot tell a header from a data word. It
  // parses and forwards no word until it has seen an idle word, at its
  // last edge in reset or later; a ring idle then is served at once.
  logic framed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framed <= !ring_in_valid;
    end else if (!ring_in_valid) begin
      framed <= 1'b1;
    end
  end

  assign header         = ring_in_valid && framed && !expect_data;
  assign data_word      = ring_in_valid && expect_data;
  assign header_done    = ring_in_data[15];
  assign header_op      = ring_in_data[14:13];
  assign header_hop     = ring_in_data[12:7];
  assign header_address = ring_in_data[6:0];

  // A header without its data word in the next cycle is dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
    end else begin
      expect_data <= header;
    end
  end

  // --------------------------------------------------------------------
  // Frames taken by this slice
  // --------------------------------------------------------------------

  logic                         take;
  logic                         is_access;
  logic                         queue_full;
  logic                         reject;
  logic                         accept_access;
  logic                         accept_fetch;
  logic                         queue_valid;
  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count;

  assign take          = header && !header_done && (header_hop == 6'd0);
  assign is_access     = (header_op == OP_WRITE) || (header_op == OP_READ);
  assign queue_full    = (4'(queue_count) == 4'(QUEUE_DEPTH));
  assign reject        = take && (core_in_reset || (header_op == 2'd3) || (is_access && queue_full));
  assign accept_access = take && !reject && is_access;
  assign accept_fetch  = take && !reject && (header_op == OP_FETCH);

  logic       pending_access;
  logic       pending_fetch;
  logic       pending_write;
  logic [6:0] pending_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_access <= 1'b0;
      pending_fetch  <= 1'b0;
    end else begin
      pending_access <= accept_access;
      pending_fetch  <= accept_fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      pending_write   <= (header_op == OP_WRITE);
      pending_address <= header_address;
    end
  end

  // --------------------------------------------------------------------
  // Access queue
  // --------------------------------------------------------------------

  // The head entry drives the crossing directly and stays in the queue
  // until its access is answered, so four accesses fit in all.
  logic                   queue_push;
  logic                   queue_pop;
  logic [ACCESS_BITS-1:0] queue_head;

  assign queue_push = data_word && pending_access;

  ids_slice_fifo #(
    .WIDTH (ACCESS_BITS),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (queue_push),
    .push_data  ({pending_write, pending_address, ring_in_data}),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_data  (queue_head),
    .count      (queue_count)
  );

  assign cross_write      = queue_head[ACCESS_BITS-1];
  assign cross_address    = queue_head[ACCESS_BITS-2:16];
  assign cross_write_data = queue_head[15:0];

  // --------------------------------------------------------------------
  // Request handshake
  // --------------------------------------------------------------------

  state_t state;
  logic   answered;

  assign answered  = (state == REQUEST) && ack_seen;
  assign queue_pop = answered;

  // After a ring reset the acknowledge of an older request may still be
  // high, so the node waits for it to fall before it requests again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= WAIT_ACK_LOW;
      cross_request <= 1'b0;
    end else begin
      case (state)
        WAIT_ACK_LOW: begin
          if (!ack_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (queue_valid && !core_in_reset) begin
            state         <= REQUEST;
            cross_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_seen) begin
            state         <= WAIT_ACK_LOW;
            cross_request <= 1'b0;
          end
        end
        default: begin
          state         <= WAIT_ACK_LOW;
          cross_request <= 1'b0;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------
  // Read data and sticky status
  // --------------------------------------------------------------------

  logic [15:0] last_read_data;
  logic        cut_off_sticky;
  logic        reject_sticky;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_read_data <= '0;
    end else if (answered && !cross_error && !cross_write) begin
      last_read_data <= cross_read_data;
    end
  end

  // A fetch reports the sticky bits and clears them, but an event in the
  // same cycle is kept for the next fetch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_off_sticky <= 1'b0;
    end else begin
      cut_off_sticky <= (cut_off_sticky && !accept_fetch) || (answered && cross_error);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_sticky <= 1'b0;
    end else begin
      reject_sticky <= (reject_sticky && !accept_fetch) || reject;
    end
  end

  logic [6:0] frame_status;

  assign frame_status = {
    2'b00,
    reject_sticky || reject,
    cut_off_sticky,
    core_in_reset,
    reject,
    accept_access || queue_valid
  };

  // --------------------------------------------------------------------
  // Ring output register
  // --------------------------------------------------------------------

  logic [RING_BITS-1:0] word_out;

  always_comb begin
    word_out = ring_in_data;
    if (take) begin
      word_out = {1'b1, header_op, 6'd0, frame_status};
    end else if (header && !header_done) begin
      word_out = {1'b0, header_op, header_hop - 6'd1, header_address};
    end else if (data_word && pending_fetch) begin
      word_out = last_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_in_valid && framed;
      ring_out_data  <= word_out;
    end
  end

endmodule

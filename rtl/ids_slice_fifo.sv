// --------------------------------------------------------------------
// ids_slice_fifo.sv
// FIFO with a registered head entry
// --------------------------------------------------------------------

module ids_slice_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  output logic                         head_valid,
  output logic [WIDTH-1:0]             head_data,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  // DEPTH records in all: the head register plus a ring of DEPTH-1
  // entries. A pop moves only the head and the read pointer, so a late
  // pop (a port ready) drives few loads. Consumers and the clock crossing
  // see the head as flop outputs.
  localparam int BODY_DEPTH  = DEPTH - 1;
  localparam int BODY_BITS   = (BODY_DEPTH > 1) ? $clog2(BODY_DEPTH) : 1;

  logic [WIDTH-1:0]     body [BODY_DEPTH];
  logic [BODY_BITS-1:0] write_pointer;
  logic [BODY_BITS-1:0] read_pointer;
  logic [BODY_BITS:0]   body_count;
  logic                 body_empty;
  logic                 bypass;
  logic                 body_write;
  logic                 body_read;

  assign body_empty = (body_count == '0);
  assign bypass     = push && !head_valid && body_empty;
  assign body_write = push && !bypass;
  assign body_read  = !body_empty && (!head_valid || pop);

  // --------------------------------------------------------------------
  // Body ring
  // --------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (body_write) begin
      body[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (body_write) begin
      write_pointer <= (write_pointer == BODY_BITS'(BODY_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (body_read) begin
      read_pointer <= (read_pointer == BODY_BITS'(BODY_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      body_count <= '0;
    end else if (body_write && !body_read) begin
      body_count <= body_count + 1'b1;
    end else if (body_read && !body_write) begin
      body_count <= body_count - 1'b1;
    end
  end

  // --------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (bypass || body_read) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  // The candidate does not depend on pop, which only selects at the end
  logic [WIDTH-1:0] head_candidate;
  logic             head_load;

  logic [WIDTH-1:0] body_head;

  always_comb begin
    body_head = body[0];
    for (int k = 1; k < BODY_DEPTH; k++) begin
      if (read_pointer == BODY_BITS'(k)) begin
        body_head = body[k];
      end
    end
  end

  assign head_candidate = body_empty ? push_data : body_head;
  assign head_load      = bypass || body_read;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= head_candidate;
    end
  end

  // --------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
    end
  end

  // --------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------

`ifndef SYNTHESIS

  // The reset chain's last flops power up at random, so the checks wait
  // until the reset has been low for six cycles in a row, which a random
  // start alone cannot give. Both flags have initial values, since a
  // simulator may otherwise start them at random too.
  bit [2:0] reset_low  = 3'd0;
  bit       reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst_n !== 1'b0)
      reset_low <= 3'd0;
    else if (reset_low != 3'd6)
      reset_low <= reset_low + 3'd1;

  always_ff @(posedge clk)
    if (reset_low == 3'd6)
      reset_seen <= 1'b1;

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1) begin
      assert (!(pop && !head_valid))
        else $error("ids_slice_fifo: pop while empty");
      assert (!(push && !pop && (int'(count) == DEPTH)))
        else $error("ids_slice_fifo: push while full");
    end
  end

`endif

endmodule

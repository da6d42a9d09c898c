// --------------------------------------------------------------------
// ids_update_output.sv
// Dipole output stream and rounding
// --------------------------------------------------------------------

module ids_update_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Phase
  input  logic        output_phase,
  input  logic        output_start,
  output logic        done,

  // Dipole records
  output logic        dipole_valid,
  input  logic        dipole_ready,
  output logic [71:0] dipole_data,

  // Dipole and polarizability memories
  output logic        nu_read,
  output logic        alpha_read,
  output logic [7:0]  read_addr,

  // Scaling products
  output logic         scale_active,
  input  logic [161:0] scale_product
);

  // Eight entries cover the loop from a read decision to the pop that
  // returns its credit, so the stream keeps one record a cycle.
  localparam int SKID_DEPTH = 8;

  // ------------------------------------------------------------------
  // Read issue
  // ------------------------------------------------------------------

  logic       stream_active;
  logic [8:0] issue_count;
  logic [3:0] credit;
  logic       issue;
  logic       read_q;
  logic [6:2] flight;
  logic       push;
  logic       pop;
  logic       head_valid;
  logic [2:0] ring_count;
  logic       head_last;

  assign issue = stream_active & ~issue_count[8] & (credit != 4'd0);
  assign push  = flight[6];
  assign pop   = dipole_valid & dipole_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      issue_count   <= 9'd0;
      credit        <= 4'(SKID_DEPTH);
      read_q        <= 1'b0;
      flight        <= '0;
      done          <= 1'b0;
    end else begin
      if (output_start) begin
        stream_active <= 1'b1;
        issue_count   <= 9'd0;
      end else begin
        if (pop && head_last)
          stream_active <= 1'b0;
        if (issue)
          issue_count <= issue_count + 9'd1;
      end

      credit <= credit - {3'd0, issue} + {3'd0, pop};
      read_q <= issue;
      flight <= {flight[5:2], read_q};
      done   <= pop & head_last;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= issue_count[7:0];
  end

  assign nu_read    = read_q;
  assign alpha_read = read_q;

  // ------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------

  logic       out_enable;
  logic       out_clk;

  assign out_enable = output_phase
                    | stream_active
                    | read_q
                    | (|flight)
                    | head_valid
                    | (ring_count != 3'd0)
                    | ~rst_n;

  ids_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  // ------------------------------------------------------------------
  // Scaling
  // ------------------------------------------------------------------

  // The multipliers of the mix take the memory read data two cycles
  // after the read and return sqrt_alpha * nu two cycles later. The
  // products are registered here before the rounding, because the
  // multipliers sit with the mix datapath.
  assign scale_active = stream_active | read_q | (|flight);

  logic [62:0] scaled;

  for (genvar c = 0; c < 3; c++) begin : g_component

    logic [53:0] product;
    logic [29:0] quotient;
    logic        guard;
    logic        sticky;
    logic        increment;
    logic [30:0] rounded;
    logic [20:0] saturated;

    assign product = scale_product[54*c +: 54];

    // Product register
    always_ff @(posedge out_clk) begin
      quotient <= product[53:24];
      guard    <= product[23];
      sticky   <= |product[22:0];
    end

    // Half away from zero, then saturate to 21 bits
    assign increment = guard & (~quotient[29] | sticky);
    assign rounded   = {quotient[29], quotient} + {30'd0, increment};

    always_comb begin
      if (rounded[30:20] == 11'h000 || rounded[30:20] == 11'h7FF)
        saturated = rounded[20:0];
      else if (rounded[30])
        saturated = {1'b1, 20'h00000};
      else
        saturated = {1'b0, 20'hFFFFF};
    end

    assign scaled[21*c +: 21] = saturated;

  end

  // ------------------------------------------------------------------
  // Skid buffer
  // ------------------------------------------------------------------

  // A record goes to the head register when the head is free, otherwise
  // to a ring behind it. dipole_ready only steers the head and the ring
  // pointers, which keeps its fan-out small.
  localparam int RING_DEPTH = SKID_DEPTH - 1;

  logic [62:0] ring [RING_DEPTH];
  logic [2:0]  ring_read;
  logic [2:0]  ring_write;
  logic [62:0] ring_head;
  logic [62:0] head_fill;
  logic [62:0] head_mu;
  logic [7:0]  head_index;
  logic        head_free;
  logic        take_ring;
  logic        take_push;
  logic        keep_push;

  always_comb begin
    ring_head = ring[0];
    for (int i = 1; i < RING_DEPTH; i++) begin
      if (ring_read == 3'(i))
        ring_head = ring[i];
    end
  end

  assign head_free = ~head_valid | dipole_ready;
  assign take_ring = head_free & (ring_count != 3'd0);
  assign take_push = head_free & (ring_count == 3'd0) & push;
  assign keep_push = push & ~take_push;

  always_ff @(posedge out_clk) begin
    for (int i = 0; i < RING_DEPTH; i++) begin
      if (push && ring_write == 3'(i))
        ring[i] <= scaled;
    end
  end

  assign head_fill = (ring_count != 3'd0) ? ring_head : scaled;

  always_ff @(posedge out_clk) begin
    if (head_free)
      head_mu <= head_fill;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_read  <= 3'd0;
      ring_write <= 3'd0;
      ring_count <= 3'd0;
      head_valid <= 1'b0;
      head_index <= 8'd0;
      head_last  <= 1'b0;
    end else begin
      if (take_ring)
        ring_read <= (ring_read == 3'(RING_DEPTH - 1)) ? 3'd0 : ring_read + 3'd1;
      if (keep_push)
        ring_write <= (ring_write == 3'(RING_DEPTH - 1)) ? 3'd0 : ring_write + 3'd1;
      ring_count <= ring_count + {2'd0, keep_push} - {2'd0, take_ring};
      if (head_free)
        head_valid <= take_ring | take_push;
      if (pop) begin
        head_index <= head_index + 8'd1;
        head_last  <= head_index == 8'hFE;
      end
    end
  end

  assign dipole_valid = head_valid;
  assign dipole_data  = {head_last, head_mu, head_index};

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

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

  no_overflow: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    keep_push |-> (ring_count != 3'(RING_DEPTH)) || take_ring)
    else $error("skid buffer overflow");

`endif

endmodule

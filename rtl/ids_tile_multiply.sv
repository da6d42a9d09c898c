// --------------------------------------------------------------------
// ids_tile_multiply.sv
// Multipliers shared by one engine phase
// --------------------------------------------------------------------

module ids_tile_multiply #(
  parameter int OPERATIONS = 1,
  parameter int A_BITS     = 8,
  parameter int B_BITS     = 8,
  parameter int START      = 0,
  parameter int STAGES     = 1
) (
  input  logic                                     clk,
  input  logic [STAGES-1:0]                        stage_valid,
  input  logic [OPERATIONS-1:0][A_BITS-1:0]        a,
  input  logic [OPERATIONS-1:0][B_BITS-1:0]        b,
  output logic [OPERATIONS-1:0][A_BITS+B_BITS-1:0] p
);

  localparam int INTERVAL = ids_pkg::PAIR_INTERVAL;
  localparam int UNITS    = (OPERATIONS + INTERVAL - 1) / INTERVAL;
  localparam int SLOTS    = (OPERATIONS + UNITS - 1) / UNITS;
  localparam int LATENCY  = 3;
  localparam int P_BITS   = A_BITS + B_BITS;

  // Operation op runs on unit op % UNITS in slot op / UNITS. Its product
  // is held for one pair interval from stage START + slot + LATENCY + 1.
  logic [P_BITS-1:0] unit_product [UNITS];

  // --------------------------------------------------------------------
  // Multiplier units
  // --------------------------------------------------------------------

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    logic [A_BITS-1:0] a_issue;
    logic [B_BITS-1:0] b_issue;
    logic [P_BITS-1:0] product;

    // Operands by slot, registered ahead of the multiplier
    always_ff @(posedge clk) begin
      a_issue <= '0;
      b_issue <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot * UNITS + unit < OPERATIONS && stage_valid[START + slot]) begin
          a_issue <= a[slot * UNITS + unit];
          b_issue <= b[slot * UNITS + unit];
        end
      end
    end

    ids_mult #(
      .A_BITS (A_BITS),
      .B_BITS (B_BITS)
    ) u_mult (
      .clk (clk),
      .a   (a_issue),
      .b   (b_issue),
      .p   (product)
    );

    assign unit_product[unit] = product;
  end

  // --------------------------------------------------------------------
  // Product capture
  // --------------------------------------------------------------------

  for (genvar op = 0; op < OPERATIONS; op++) begin : g_op
    localparam int UNIT = op % UNITS;
    localparam int SLOT = op / UNITS;

    logic [P_BITS-1:0] held;

    always_ff @(posedge clk)
      if (stage_valid[START + SLOT + LATENCY])
        held <= unit_product[UNIT];

    assign p[op] = held;
  end

endmodule

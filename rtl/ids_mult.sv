// --------------------------------------------------------------------
// ids_mult.sv
// Two-stage signed multiplier
// --------------------------------------------------------------------

module ids_mult #(
  parameter int A_BITS = 24,
  parameter int B_BITS = 24
) (
  input  logic                            clk,
  input  logic signed [A_BITS-1:0]        a,
  input  logic signed [B_BITS-1:0]        b,
  output logic signed [A_BITS+B_BITS-1:0] p
);

  localparam int LOW_BITS  = B_BITS / 2;
  localparam int HIGH_BITS = B_BITS - LOW_BITS;
  localparam int P_BITS    = A_BITS + B_BITS;

  // Operand halves
  // The low half gets a zero sign bit because it carries no sign of its own.
  logic signed [LOW_BITS:0]    b_low;
  logic signed [HIGH_BITS-1:0] b_high;

  assign b_low  = {1'b0, b[LOW_BITS-1:0]};
  assign b_high = b[B_BITS-1:LOW_BITS];

  // Stage one: partial products
  // The low product needs no extra sign bit, since its multiplier is
  // below 2^LOW_BITS.
  logic signed [A_BITS+LOW_BITS-1:0]  low_product;
  logic signed [A_BITS+HIGH_BITS-1:0] high_product;

  always_ff @(posedge clk) begin
    low_product  <= a * b_low;
    high_product <= a * b_high;
  end

  // Stage two: aligned sum
  logic signed [P_BITS-1:0] high_aligned;
  logic signed [P_BITS-1:0] low_extended;

  assign high_aligned = P_BITS'(high_product) <<< LOW_BITS;
  assign low_extended = P_BITS'(low_product);

  always_ff @(posedge clk) begin
    p <= high_aligned + low_extended;
  end

endmodule

// --------------------------------------------------------------------
// ids_round.sv
// Dipole component rounding and saturation
// --------------------------------------------------------------------

module ids_round #(
  parameter int QUOTIENT_BITS = 28
) (
  input  logic [QUOTIENT_BITS-1:0] quotient,
  input  logic                     guard,
  input  logic                     sticky,
  input  logic                     sign,
  output logic [20:0]              result
);

  logic                   increment;
  logic [QUOTIENT_BITS:0] rounded;
  logic                   overflow;

  // Half away from zero
  assign increment = guard & (~sign | sticky);

  assign rounded = {quotient[QUOTIENT_BITS-1], quotient} + {{QUOTIENT_BITS{1'b0}}, increment};

  // Saturate to 21 bits
  assign overflow = (rounded[QUOTIENT_BITS:20] != {(QUOTIENT_BITS - 19){1'b0}})
                  & (rounded[QUOTIENT_BITS:20] != {(QUOTIENT_BITS - 19){1'b1}});

  always_comb begin
    if (!overflow)
      result = rounded[20:0];
    else if (rounded[QUOTIENT_BITS])
      result = {1'b1, 20'h00000};
    else
      result = {1'b0, 20'hFFFFF};
  end

endmodule

// --------------------------------------------------------------------
// ids_tile_relay.sv
// Pair value carried down the engine pipeline
// --------------------------------------------------------------------

module ids_tile_relay #(
  parameter int WIDTH  = 1,
  parameter int FROM   = 0,
  parameter int TO     = 0,
  parameter int STAGES = 1
) (
  input  logic              clk,
  input  logic [STAGES-1:0] stage_valid,
  input  logic [WIDTH-1:0]  d,
  output logic [WIDTH-1:0]  q
);

  localparam int INTERVAL = ids_pkg::PAIR_INTERVAL;
  localparam int HOPS     = (TO - FROM) / INTERVAL + 1;
  localparam int FIRST    = TO - (HOPS - 1) * INTERVAL;

  // The input holds for one pair interval from stage FROM, and the output
  // for one interval from stage TO + 1. Hops are loaded one interval apart,
  // so the next pair never overwrites a value that is still in use.
  logic [WIDTH-1:0] hold [HOPS];

  always_ff @(posedge clk) begin
    if (stage_valid[FIRST])
      hold[0] <= d;
    for (int hop = 1; hop < HOPS; hop++)
      if (stage_valid[FIRST + hop * INTERVAL])
        hold[hop] <= hold[hop - 1];
  end

  assign q = hold[HOPS - 1];

endmodule

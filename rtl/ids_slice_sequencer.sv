// --------------------------------------------------------------------
// ids_slice_sequencer.sv
// Solve phase sequencer and iteration count
// --------------------------------------------------------------------

module ids_slice_sequencer
  import ids_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Update partition
  output logic [2:0]       seq_phase,
  input  logic             update_done,
  input  logic             update_converged,

  // Tile status
  input  logic [TILES-1:0] tile_idle,
  input  logic [TILES-1:0] tile_clear_done,
  input  logic [TILES-1:0] tile_overflow,
  output logic [TILES-1:0] tile_idle_seen,
  output logic [TILES-1:0] tile_clear_seen,
  output logic [TILES-1:0] tile_overflow_seen,
  output logic             tiles_cleared,

  // Distributor
  output logic             enter_pairs,
  input  logic             end_dealt,
  input  logic             distributor_empty,

  // Dipole output buffer
  input  logic             records_empty,

  // Registers
  input  logic [7:0]       iter_limit,
  output logic [7:0]       iter_count,
  output logic             converged
);

  // Cycles between the last end slot handed over and the first look at
  // the tiles' idle flags. The tile registers seq_idle and the top
  // registers it again, so four cycles are the least and six are used.
  localparam int DRAIN_SETTLE = 6;

  // --------------------------------------------------------------------
  // Partition status registers
  // --------------------------------------------------------------------

  logic done_seen;
  logic converged_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen          <= 1'b0;
      converged_seen     <= 1'b0;
      tile_idle_seen     <= '0;
      tile_clear_seen    <= '0;
      tile_overflow_seen <= '0;
      tiles_cleared      <= 1'b0;
    end else begin
      done_seen          <= update_done;
      converged_seen     <= update_converged;
      tile_idle_seen     <= tile_idle;
      tile_clear_seen    <= tile_clear_done;
      tile_overflow_seen <= tile_overflow;
      tiles_cleared      <= &tile_clear_done;
    end
  end

  // --------------------------------------------------------------------
  // Iteration limit
  // --------------------------------------------------------------------

  // A limit of zero acts as one
  logic [7:0] effective_limit;
  logic       limit_reached;

  assign effective_limit = (iter_limit == 8'd0) ? 8'd1 : iter_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_reached <= 1'b0;
    end else begin
      limit_reached <= ({1'b0, iter_count} + 9'd1) >= {1'b0, effective_limit};
    end
  end

  // --------------------------------------------------------------------
  // Phase register
  // --------------------------------------------------------------------

  logic [2:0] phase_next;
  logic [2:0] settle_count;
  logic       drained;
  logic       gather_done;
  logic       solve_done;
  logic       records_handed;
  logic       output_done;

  assign drained     = (settle_count == 3'd0) && distributor_empty && (&tile_idle_seen);
  assign gather_done = (seq_phase == PHASE_GATHER) && done_seen;
  assign solve_done  = converged_seen || limit_reached;

  // The update partition's done pulse comes when its last record enters
  // the top's record buffer. The output phase ends once that buffer is
  // empty as well, that is after the last record's transfer at the port.
  assign output_done = (done_seen || records_handed) && records_empty;

  always_comb begin
    phase_next = seq_phase;
    case (seq_phase)
      PHASE_LOAD:   if (done_seen)   phase_next = PHASE_PAIRS;
      PHASE_PAIRS:  if (end_dealt)   phase_next = PHASE_DRAIN;
      PHASE_DRAIN:  if (drained)     phase_next = PHASE_GATHER;
      PHASE_GATHER: if (done_seen)   phase_next = solve_done ? PHASE_OUTPUT : PHASE_PAIRS;
      PHASE_OUTPUT: if (output_done) phase_next = PHASE_LOAD;
      default:                       phase_next = PHASE_LOAD;
    endcase
  end

  assign enter_pairs = (phase_next == PHASE_PAIRS) && (seq_phase != PHASE_PAIRS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_phase <= PHASE_LOAD;
    end else begin
      seq_phase <= phase_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (seq_phase != PHASE_OUTPUT)) begin
      records_handed <= 1'b0;
    end else if (done_seen) begin
      records_handed <= 1'b1;
    end
  end

  // --------------------------------------------------------------------
  // Drain settle count
  // --------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (seq_phase == PHASE_PAIRS) begin
      settle_count <= 3'(DRAIN_SETTLE);
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 1'b1;
    end
  end

  // --------------------------------------------------------------------
  // Iteration count and convergence
  // --------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iter_count <= '0;
    end else if (enter_pairs && (seq_phase == PHASE_LOAD)) begin
      iter_count <= '0;
    end else if (gather_done) begin
      iter_count <= iter_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      converged <= 1'b0;
    end else if (enter_pairs && (seq_phase == PHASE_LOAD)) begin
      converged <= 1'b0;
    end else if (gather_done) begin
      converged <= converged_seen;
    end
  end

endmodule

// --------------------------------------------------------------------
// ids_reset_sync.sv
// Reset synchronizer and hold stages
// --------------------------------------------------------------------

module ids_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic sync_q1;
  logic sync_q2;
  logic hold_q1;
  logic hold_q2;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_q1 <= 1'b0;
      sync_q2 <= 1'b0;
    end else begin
      sync_q1 <= 1'b1;
      sync_q2 <= sync_q1;
    end
  end

  // The hold stages have no reset, so assertion also reaches the
  // synchronous resets and gate enables in step with the clock.
  always_ff @(posedge clk) begin
    hold_q1 <= sync_q2;
    hold_q2 <= hold_q1;
  end

  assign rst_n_out = hold_q2;

endmodule

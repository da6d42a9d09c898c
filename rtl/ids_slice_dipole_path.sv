// --------------------------------------------------------------------
// ids_slice_dipole_path.sv
// Dipole output buffer and port registers
// --------------------------------------------------------------------

module ids_slice_dipole_path
  import ids_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Update partition
  input  logic                   update_dipole_valid,
  output logic                   update_dipole_ready,
  input  logic [DIPOLE_REC-1:0]  update_dipole_data,

  // Dipole port
  output logic                   dipole_valid,
  input  logic                   dipole_ready,
  output logic [DIPOLE_REC-1:0]  dipole_data,

  // Sequencer: no record waits in the buffer
  output logic                   records_empty
);

  localparam int RECORD_DEPTH = 4;

  // --------------------------------------------------------------------
  // Record buffer
  // --------------------------------------------------------------------

  // The buffer head is the output register, and dipole_ready drives its
  // enable directly. A record must leave at the edge that sees valid and
  // ready high, or it would be sent twice.
  logic                              push;
  logic [$clog2(RECORD_DEPTH+1)-1:0] buffer_count;

  assign push = update_dipole_valid && update_dipole_ready;

  ids_slice_fifo #(
    .WIDTH (DIPOLE_REC),
    .DEPTH (RECORD_DEPTH)
  ) u_record_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  (update_dipole_data),
    .pop        (dipole_valid && dipole_ready),
    .head_valid (dipole_valid),
    .head_data  (dipole_data),
    .count      (buffer_count)
  );

  assign records_empty = (buffer_count == '0);

  // --------------------------------------------------------------------
  // Ready to the update partition
  // --------------------------------------------------------------------

  logic [3:0] occupancy;

  assign occupancy = 4'(buffer_count) + 4'(push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_dipole_ready <= 1'b0;
    end else begin
      update_dipole_ready <= occupancy < 4'(RECORD_DEPTH);
    end
  end

endmodule

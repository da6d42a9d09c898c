// --------------------------------------------------------------------
// ids_slice_atom_path.sv
// Atom load port registers and buffer
// --------------------------------------------------------------------

module ids_slice_atom_path
  import ids_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [2:0]           seq_phase,

  // Atom port
  input  logic                 atom_valid,
  output logic                 atom_ready,
  input  logic [ATOM_REC-1:0]  atom_data,

  // Update partition
  output logic                 update_atom_valid,
  input  logic                 update_atom_ready,
  output logic [ATOM_REC-1:0]  update_atom_data
);

  localparam int RECORD_DEPTH = 5;

  // --------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------

  logic                record_valid;
  logic [ATOM_REC-1:0] record_data;
  logic                accepted;

  assign accepted = atom_valid && atom_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    record_data <= atom_data;
  end

  // --------------------------------------------------------------------
  // Record buffer
  // --------------------------------------------------------------------

  logic [$clog2(RECORD_DEPTH+1)-1:0] buffer_count;

  ids_slice_fifo #(
    .WIDTH (ATOM_REC),
    .DEPTH (RECORD_DEPTH)
  ) u_record_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (record_valid),
    .push_data  (record_data),
    .pop        (update_atom_valid && update_atom_ready),
    .head_valid (update_atom_valid),
    .head_data  (update_atom_data),
    .count      (buffer_count)
  );

  // --------------------------------------------------------------------
  // Load count
  // --------------------------------------------------------------------

  // Records are counted at the port, so that atom_ready falls after the
  // last record of a load and stays low until the output phase has ended.
  logic [ATOM_BITS:0] load_count;
  logic               load_full;

  always_ff @(posedge clk) begin
    if (!rst_n || (seq_phase != PHASE_LOAD)) begin
      load_count <= '0;
    end else if (accepted) begin
      load_count <= load_count + 1'b1;
    end
  end

  assign load_full = load_count[ATOM_BITS]
                  || ((load_count[ATOM_BITS-1:0] == {ATOM_BITS{1'b1}}) && accepted);

  // --------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------

  logic [3:0] occupancy;
  logic       buffer_room;

  assign occupancy   = 4'(buffer_count) + 4'(record_valid) + 4'(atom_ready);
  assign buffer_room = occupancy < 4'(RECORD_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atom_ready <= 1'b0;
    end else begin
      atom_ready <= (seq_phase == PHASE_LOAD) && !load_full && buffer_room;
    end
  end

endmodule

// --------------------------------------------------------------------
// ids_slice.sv
// Induced-dipole solver slice top
// --------------------------------------------------------------------

module ids_slice
  import ids_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    ring_in_valid,
  input  logic [RING_BITS-1:0]    ring_in_data,
  output logic                    ring_out_valid,
  output logic [RING_BITS-1:0]    ring_out_data,
  input  logic                    scan_en,
  input  logic [CHAINS_SLICE-1:0] scan_in,
  output logic [CHAINS_SLICE-1:0] scan_out,
  output logic                    pair_phase,
  input  logic                    pair_valid,
  output logic                    pair_ready,
  input  logic [BEAT_BITS-1:0]    pair_data,
  input  logic                    atom_valid,
  output logic                    atom_ready,
  input  logic [ATOM_REC-1:0]     atom_data,
  output logic                    dipole_valid,
  input  logic                    dipole_ready,
  output logic [DIPOLE_REC-1:0]   dipole_data
);

  // --------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------

  logic core_rst_n;
  logic ring_domain_rst_n;

  ids_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  ids_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_domain_rst_n)
  );

  // --------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------

  // The top's own chains (10 on clk, 11 on ring_clk) are stitched after
  // placement, so they are tied here
  logic [CHAINS_PART-1:0] tile_scan_out [TILES];
  logic [CHAINS_PART-1:0] update_scan_out;

  assign scan_out = {
    2'b00,
    update_scan_out,
    tile_scan_out[3],
    tile_scan_out[2],
    tile_scan_out[1],
    tile_scan_out[0]
  };

  // --------------------------------------------------------------------
  // Internal nets
  // --------------------------------------------------------------------

  // Sequencer
  logic [2:0]            seq_phase;
  logic                  enter_pairs;
  logic                  update_done;
  logic                  update_converged;
  logic                  converged;
  logic [7:0]            iter_count;
  logic [TILES-1:0]      tile_idle;
  logic [TILES-1:0]      tile_clear_done;
  logic [TILES-1:0]      tile_overflow;
  logic [TILES-1:0]      tile_idle_seen;
  logic [TILES-1:0]      tile_clear_seen;
  logic [TILES-1:0]      tile_overflow_seen;
  logic                  tiles_cleared;

  // Distributor
  logic                  end_dealt;
  logic                  distributor_empty;
  logic                  count_mismatch;
  logic [TILES-1:0]      tile_pair_valid;
  logic [PAIR_BITS-1:0]  tile_pair_data [TILES];
  logic [TILES-1:0]      tile_pair_ready;

  // Atom and dipole streams
  logic                  update_atom_valid;
  logic                  update_atom_ready;
  logic [ATOM_REC-1:0]   update_atom_data;
  logic                  update_dipole_valid;
  logic                  records_empty;
  logic                  update_dipole_ready;
  logic [DIPOLE_REC-1:0] update_dipole_data;

  // Broadcast and gather
  logic                  bcast_valid;
  logic [ATOM_BITS-1:0]  bcast_atom;
  logic [NU_VEC-1:0]     bcast_nu;
  logic                  gather_valid;
  logic [ATOM_BITS-1:0]  gather_atom;
  logic [FIELD_VEC-1:0]  gather_field [TILES];

  // Register bus
  logic                  bus_write;
  logic [6:0]            bus_address;
  logic [15:0]           bus_write_data;
  logic                  local_request;
  logic                  local_ack;
  logic [15:0]           local_read_data;
  logic                  update_request;
  logic                  update_ack;
  logic [15:0]           update_read_data;
  logic                  tile_request;
  logic [TILES-1:0]      tile_ack;
  logic [15:0]           tile_read_data [TILES];
  logic [15:0]           pair_count;
  logic [7:0]            iter_limit;

  // Ring crossing
  logic                  cross_request;
  logic                  cross_write;
  logic [6:0]            cross_address;
  logic [15:0]           cross_write_data;
  logic                  cross_ack;
  logic                  cross_error;
  logic [15:0]           cross_read_data;

  // --------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------

  ids_slice_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .seq_phase          (seq_phase),
    .update_done        (update_done),
    .update_converged   (update_converged),
    .tile_idle          (tile_idle),
    .tile_clear_done    (tile_clear_done),
    .tile_overflow      (tile_overflow),
    .tile_idle_seen     (tile_idle_seen),
    .tile_clear_seen    (tile_clear_seen),
    .tile_overflow_seen (tile_overflow_seen),
    .tiles_cleared      (tiles_cleared),
    .enter_pairs        (enter_pairs),
    .end_dealt          (end_dealt),
    .distributor_empty  (distributor_empty),
    .records_empty      (records_empty),
    .iter_limit         (iter_limit),
    .iter_count         (iter_count),
    .converged          (converged)
  );

  // --------------------------------------------------------------------
  // Pair path
  // --------------------------------------------------------------------

  ids_slice_pair_path u_pair_path (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .pair_phase        (pair_phase),
    .pair_valid        (pair_valid),
    .pair_ready        (pair_ready),
    .pair_data         (pair_data),
    .enter_pairs       (enter_pairs),
    .tiles_cleared     (tiles_cleared),
    .pair_count        (pair_count),
    .end_dealt         (end_dealt),
    .distributor_empty (distributor_empty),
    .count_mismatch    (count_mismatch),
    .tile_pair_valid   (tile_pair_valid),
    .tile_pair_data    (tile_pair_data),
    .tile_pair_ready   (tile_pair_ready)
  );

  // --------------------------------------------------------------------
  // Atom and dipole paths
  // --------------------------------------------------------------------

  ids_slice_atom_path u_atom_path (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .seq_phase         (seq_phase),
    .atom_valid        (atom_valid),
    .atom_ready        (atom_ready),
    .atom_data         (atom_data),
    .update_atom_valid (update_atom_valid),
    .update_atom_ready (update_atom_ready),
    .update_atom_data  (update_atom_data)
  );

  ids_slice_dipole_path u_dipole_path (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .update_dipole_valid (update_dipole_valid),
    .update_dipole_ready (update_dipole_ready),
    .update_dipole_data  (update_dipole_data),
    .dipole_valid        (dipole_valid),
    .dipole_ready        (dipole_ready),
    .dipole_data         (dipole_data),
    .records_empty       (records_empty)
  );

  // --------------------------------------------------------------------
  // Registers and register bus
  // --------------------------------------------------------------------

  ids_slice_registers u_registers (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request         (local_request),
    .write           (bus_write),
    .address         (bus_address),
    .write_data      (bus_write_data),
    .ack             (local_ack),
    .read_data       (local_read_data),
    .seq_phase       (seq_phase),
    .converged       (converged),
    .tiles_cleared   (tiles_cleared),
    .pair_phase      (pair_phase),
    .count_mismatch  (count_mismatch),
    .iter_count      (iter_count),
    .tile_idle       (tile_idle_seen),
    .tile_clear_done (tile_clear_seen),
    .tile_overflow   (tile_overflow_seen),
    .pair_count      (pair_count),
    .iter_limit      (iter_limit)
  );

  ids_slice_bus_master u_bus_master (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cross_request    (cross_request),
    .cross_write      (cross_write),
    .cross_address    (cross_address),
    .cross_write_data (cross_write_data),
    .cross_ack        (cross_ack),
    .cross_error      (cross_error),
    .cross_read_data  (cross_read_data),
    .bus_write        (bus_write),
    .bus_address      (bus_address),
    .bus_write_data   (bus_write_data),
    .local_request    (local_request),
    .local_ack        (local_ack),
    .local_read_data  (local_read_data),
    .update_request   (update_request),
    .update_ack       (update_ack),
    .update_read_data (update_read_data),
    .tile_request     (tile_request),
    .tile_ack         (tile_ack),
    .tile0_read_data  (tile_read_data[0])
  );

  // --------------------------------------------------------------------
  // Ring node
  // --------------------------------------------------------------------

  ids_slice_ring_node u_ring_node (
    .clk              (ring_clk),
    .rst_n            (ring_domain_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .core_rst_n       (core_rst_n),
    .cross_request    (cross_request),
    .cross_write      (cross_write),
    .cross_address    (cross_address),
    .cross_write_data (cross_write_data),
    .cross_ack        (cross_ack),
    .cross_error      (cross_error),
    .cross_read_data  (cross_read_data)
  );

  // --------------------------------------------------------------------
  // Update partition
  // --------------------------------------------------------------------

  ids_update u_update (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:8]),
    .scan_out      (update_scan_out),
    .reg_req       (update_request),
    .reg_we        (bus_write),
    .reg_addr      (bus_address),
    .reg_wdata     (bus_write_data),
    .reg_ack       (update_ack),
    .reg_rdata     (update_read_data),
    .atom_valid    (update_atom_valid),
    .atom_ready    (update_atom_ready),
    .atom_data     (update_atom_data),
    .dipole_valid  (update_dipole_valid),
    .dipole_ready  (update_dipole_ready),
    .dipole_data   (update_dipole_data),
    .bcast_valid   (bcast_valid),
    .bcast_atom    (bcast_atom),
    .bcast_nu      (bcast_nu),
    .gather_valid  (gather_valid),
    .gather_atom   (gather_atom),
    .gather_field0 (gather_field[0]),
    .gather_field1 (gather_field[1]),
    .gather_field2 (gather_field[2]),
    .gather_field3 (gather_field[3]),
    .seq_phase     (seq_phase),
    .seq_done      (update_done),
    .seq_converged (update_converged)
  );

  // --------------------------------------------------------------------
  // Pair tiles
  // --------------------------------------------------------------------

  ids_tile u_tile0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (tile_scan_out[0]),
    .reg_req        (tile_request),
    .reg_we         (bus_write),
    .reg_addr       (bus_address),
    .reg_wdata      (bus_write_data),
    .reg_ack        (tile_ack[0]),
    .reg_rdata      (tile_read_data[0]),
    .pair_valid     (tile_pair_valid[0]),
    .pair_ready     (tile_pair_ready[0]),
    .pair_data      (tile_pair_data[0]),
    .bcast_valid    (bcast_valid),
    .bcast_atom     (bcast_atom),
    .bcast_nu       (bcast_nu),
    .gather_valid   (gather_valid),
    .gather_atom    (gather_atom),
    .gather_field   (gather_field[0]),
    .seq_idle       (tile_idle[0]),
    .seq_clear_done (tile_clear_done[0]),
    .seq_overflow   (tile_overflow[0])
  );

  ids_tile u_tile1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (tile_scan_out[1]),
    .reg_req        (tile_request),
    .reg_we         (bus_write),
    .reg_addr       (bus_address),
    .reg_wdata      (bus_write_data),
    .reg_ack        (tile_ack[1]),
    .reg_rdata      (tile_read_data[1]),
    .pair_valid     (tile_pair_valid[1]),
    .pair_ready     (tile_pair_ready[1]),
    .pair_data      (tile_pair_data[1]),
    .bcast_valid    (bcast_valid),
    .bcast_atom     (bcast_atom),
    .bcast_nu       (bcast_nu),
    .gather_valid   (gather_valid),
    .gather_atom    (gather_atom),
    .gather_field   (gather_field[1]),
    .seq_idle       (tile_idle[1]),
    .seq_clear_done (tile_clear_done[1]),
    .seq_overflow   (tile_overflow[1])
  );

  ids_tile u_tile2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (tile_scan_out[2]),
    .reg_req        (tile_request),
    .reg_we         (bus_write),
    .reg_addr       (bus_address),
    .reg_wdata      (bus_write_data),
    .reg_ack        (tile_ack[2]),
    .reg_rdata      (tile_read_data[2]),
    .pair_valid     (tile_pair_valid[2]),
    .pair_ready     (tile_pair_ready[2]),
    .pair_data      (tile_pair_data[2]),
    .bcast_valid    (bcast_valid),
    .bcast_atom     (bcast_atom),
    .bcast_nu       (bcast_nu),
    .gather_valid   (gather_valid),
    .gather_atom    (gather_atom),
    .gather_field   (gather_field[2]),
    .seq_idle       (tile_idle[2]),
    .seq_clear_done (tile_clear_done[2]),
    .seq_overflow   (tile_overflow[2])
  );

  ids_tile u_tile3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (tile_scan_out[3]),
    .reg_req        (tile_request),
    .reg_we         (bus_write),
    .reg_addr       (bus_address),
    .reg_wdata      (bus_write_data),
    .reg_ack        (tile_ack[3]),
    .reg_rdata      (tile_read_data[3]),
    .pair_valid     (tile_pair_valid[3]),
    .pair_ready     (tile_pair_ready[3]),
    .pair_data      (tile_pair_data[3]),
    .bcast_valid    (bcast_valid),
    .bcast_atom     (bcast_atom),
    .bcast_nu       (bcast_nu),
    .gather_valid   (gather_valid),
    .gather_atom    (gather_atom),
    .gather_field   (gather_field[3]),
    .seq_idle       (tile_idle[3]),
    .seq_clear_done (tile_clear_done[3]),
    .seq_overflow   (tile_overflow[3])
  );

endmodule

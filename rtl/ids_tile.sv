// --------------------------------------------------------------------
// ids_tile.sv
// Pair tile partition
// --------------------------------------------------------------------

module ids_tile
  import ids_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out,
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [6:0]            reg_addr,
  input  logic [15:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [15:0]           reg_rdata,
  input  logic                  pair_valid,
  output logic                  pair_ready,
  input  logic [PAIR_BITS-1:0]  pair_data,
  input  logic                  bcast_valid,
  input  logic [ATOM_BITS-1:0]  bcast_atom,
  input  logic [NU_VEC-1:0]     bcast_nu,
  input  logic                  gather_valid,
  input  logic [ATOM_BITS-1:0]  gather_atom,
  output logic [FIELD_VEC-1:0]  gather_field,
  output logic                  seq_idle,
  output logic                  seq_clear_done,
  output logic                  seq_overflow
);

  // Chains are stitched after placement
  assign scan_out     = '0;
  assign seq_overflow = 1'b0;

  // --------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------

  // The port reset arrives late in the cycle, so it is registered once
  // before it fans out. Every register, clock-gate enable and memory
  // enable takes this copy, and the tile leaves reset one cycle after
  // its port does.
  logic rst_n_q;

  always_ff @(posedge clk)
    rst_n_q <= rst_n;

  // --------------------------------------------------------------------
  // Pair port
  // --------------------------------------------------------------------

  logic                 pair_accept;
  logic                 pair_control;
  logic                 pair_end_mark;
  logic                 pair_loaded;
  logic                 pair_end;
  logic [PAIR_BITS-1:0] pair_record;
  logic [3:0]           interval_count;
  logic [3:0]           interval_next;

  assign pair_accept   = pair_valid & pair_ready;
  assign pair_control  = pair_data[7:0] == pair_data[15:8];
  assign pair_end_mark = pair_control & (pair_data[35:16] == END_CODE);

  // Empty control slots are taken and dropped
  always_ff @(posedge clk)
    if (!rst_n_q)
      pair_loaded <= 1'b0;
    else
      pair_loaded <= pair_accept & (~pair_control | pair_end_mark);

  // The record loads whenever ready is high, which keeps pair_valid off
  // its enables. Ready stays low for an interval after each pair, which
  // holds the record for the engine.
  always_ff @(posedge clk)
    if (pair_ready) begin
      pair_record <= pair_data;
      pair_end    <= pair_end_mark;
    end

  always_comb begin
    interval_next = interval_count;
    if (pair_accept)
      interval_next = 4'(PAIR_INTERVAL - 1);
    else if (interval_count != '0)
      interval_next = interval_count - 4'd1;
  end

  always_ff @(posedge clk)
    if (!rst_n_q) begin
      interval_count <= '0;
      pair_ready     <= 1'b0;
    end else begin
      interval_count <= interval_next;
      pair_ready     <= seq_clear_done & (interval_next == '0);
    end

  // --------------------------------------------------------------------
  // Dipole copy
  // --------------------------------------------------------------------

  logic                 bcast_write;
  logic [ATOM_BITS-1:0] bcast_write_atom;
  logic [NU_VEC-1:0]    bcast_write_nu;

  always_ff @(posedge clk)
    if (!rst_n_q)
      bcast_write <= 1'b0;
    else
      bcast_write <= bcast_valid;

  always_ff @(posedge clk)
    if (bcast_valid) begin
      bcast_write_atom <= bcast_atom;
      bcast_write_nu   <= bcast_nu;
    end

  logic                 dipole_read;
  logic [ATOM_BITS-1:0] dipole_atom;
  logic [63:0]          dipole_rdata;

  ids_ram_256x64 u_dipole (
    .clk   (clk),
    .read  (rst_n_q & dipole_read & ~bcast_write),
    .write (rst_n_q & bcast_write),
    .addr  (bcast_write ? bcast_write_atom : dipole_atom),
    .wdata ({1'b0, bcast_write_nu}),
    .rdata (dipole_rdata)
  );

  // nu_i is read again only when i changes or the copy was written
  logic                 nu_cached;
  logic [ATOM_BITS-1:0] nu_cached_atom;
  logic                 nu_i_fetch;

  assign nu_i_fetch = pair_loaded & ~pair_end & ~(nu_cached & (nu_cached_atom == pair_record[7:0]));

  always_ff @(posedge clk)
    if (!rst_n_q || bcast_write)
      nu_cached <= 1'b0;
    else if (nu_i_fetch)
      nu_cached <= 1'b1;

  always_ff @(posedge clk)
    if (nu_i_fetch)
      nu_cached_atom <= pair_record[7:0];

  // --------------------------------------------------------------------
  // Pair engine
  // --------------------------------------------------------------------

  logic             engine_clk;
  logic             engine_busy;
  logic             isum_held;
  logic             table_read;
  logic [5:0]       table_knot;
  logic [27:0]      g3_rdata;
  logic [27:0]      g5_rdata;
  logic             add_valid;
  logic             add_jside;
  logic [6:0]       add_entry;
  logic             add_half;
  logic [2:0][31:0] add_value;

  // Reset opens the gate so that the engine's resets take effect
  ids_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (~rst_n_q | pair_loaded | engine_busy),
    .test_enable (scan_en),
    .gclk        (engine_clk)
  );

  ids_tile_engine u_engine (
    .clk          (engine_clk),
    .rst_n        (rst_n_q),
    .pair_loaded  (pair_loaded),
    .pair_end     (pair_end),
    .pair_record  (pair_record),
    .nu_i_fetch   (nu_i_fetch),
    .dipole_read  (dipole_read),
    .dipole_atom  (dipole_atom),
    .dipole_rdata (dipole_rdata),
    .table_read   (table_read),
    .table_knot   (table_knot),
    .g3_entry     (g3_rdata),
    .g5_entry     (g5_rdata),
    .add_valid    (add_valid),
    .add_jside    (add_jside),
    .add_entry    (add_entry),
    .add_half     (add_half),
    .add_value    (add_value),
    .busy         (engine_busy),
    .isum_held    (isum_held)
  );

  // --------------------------------------------------------------------
  // Kernel tables
  // --------------------------------------------------------------------

  logic        table_write;
  logic        table_select;
  logic [5:0]  table_write_knot;
  logic [27:0] table_entry;
  logic        g3_write;
  logic        g5_write;

  // A write waits for a cycle without an engine read
  assign g3_write = rst_n_q & table_write & ~table_select & ~table_read;
  assign g5_write = rst_n_q & table_write &  table_select & ~table_read;

  ids_ram_64x28 u_g3_table (
    .clk   (clk),
    .read  (rst_n_q & table_read),
    .write (g3_write),
    .addr  (table_read ? table_knot : table_write_knot),
    .wdata (table_entry),
    .rdata (g3_rdata)
  );

  ids_ram_64x28 u_g5_table (
    .clk   (clk),
    .read  (rst_n_q & table_read),
    .write (g5_write),
    .addr  (table_read ? table_knot : table_write_knot),
    .wdata (table_entry),
    .rdata (g5_rdata)
  );

  ids_tile_registers u_registers (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .table_write   (table_write),
    .table_select  (table_select),
    .table_knot    (table_write_knot),
    .table_entry   (table_entry),
    .table_written (g3_write | g5_write)
  );

  // --------------------------------------------------------------------
  // Bank clear after reset
  // --------------------------------------------------------------------

  logic [6:0] clear_count;

  always_ff @(posedge clk)
    if (!rst_n_q) begin
      clear_count    <= '0;
      seq_clear_done <= 1'b0;
    end else if (!seq_clear_done) begin
      clear_count <= clear_count + 7'd1;
      if (clear_count == 7'd127)
        seq_clear_done <= 1'b1;
    end

  // --------------------------------------------------------------------
  // Gather read-out
  // --------------------------------------------------------------------

  logic                 gather_read;
  logic [ATOM_BITS-1:0] gather_read_atom;
  logic                 gather_out;
  logic                 gather_out_half;

  always_ff @(posedge clk)
    if (!rst_n_q) begin
      gather_read <= 1'b0;
      gather_out  <= 1'b0;
    end else begin
      gather_read <= gather_valid;
      gather_out  <= gather_read;
    end

  always_ff @(posedge clk) begin
    if (gather_valid)
      gather_read_atom <= gather_atom;
    if (gather_read)
      gather_out_half <= gather_read_atom[0];
  end

  // --------------------------------------------------------------------
  // Field banks
  // --------------------------------------------------------------------

  logic             bank_read;
  logic [6:0]       bank_raddr;
  logic [2:0][63:0] bank_rdata;
  logic             bank_write;
  logic [6:0]       bank_waddr;
  logic [2:0][63:0] bank_wdata;
  logic [63:0]      bank_wmask;
  logic             jacc_saturate;

  // An odd atom's entry is cleared in the cycle of its read, which still
  // returns the old word.
  ids_tile_jacc u_jacc (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .add_valid     (add_valid),
    .add_jside     (add_jside),
    .add_entry     (add_entry),
    .add_half      (add_half),
    .add_value     (add_value),
    .fetch_valid   (gather_read),
    .fetch_entry   (gather_read_atom[7:1]),
    .clear_valid   (~seq_clear_done | (gather_read & gather_read_atom[0])),
    .clear_entry   (seq_clear_done ? gather_read_atom[7:1] : clear_count),
    .bank_read     (bank_read),
    .bank_raddr    (bank_raddr),
    .bank_rdata    (bank_rdata),
    .bank_write    (bank_write),
    .bank_waddr    (bank_waddr),
    .bank_wdata    (bank_wdata),
    .bank_wmask    (bank_wmask),
    .jacc_saturate (jacc_saturate)
  );

  for (genvar c = 0; c < 3; c++) begin : g_bank
    ids_regfile_128x64 u_bank (
      .clk   (clk),
      .read  (bank_read),
      .raddr (bank_raddr),
      .rdata (bank_rdata[c]),
      .write (bank_write),
      .waddr (bank_waddr),
      .wdata (bank_wdata[c]),
      .wmask (bank_wmask)
    );
  end

  always_ff @(posedge clk)
    if (gather_out)
      for (int c = 0; c < 3; c++)
        gather_field[32*c +: 32] <= gather_out_half ? bank_rdata[c][63:32] : bank_rdata[c][31:0];

  // --------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------

  always_ff @(posedge clk)
    if (!rst_n_q)
      seq_idle <= 1'b0;
    else
      seq_idle <= ~(pair_accept | pair_loaded | engine_busy | isum_held);

  // --------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------

`ifndef SYNTHESIS

  // The reset chain's last flops power up at random, so the checks wait
  // until the reset has been low for six cycles in a row, which a random
  // start alone cannot give. Both flags have initial values, since a
  // simulator may otherwise start them at random too.
  bit [2:0] reset_low  = 3'd0;
  bit       reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst_n_q !== 1'b0)
      reset_low <= 3'd0;
    else if (reset_low != 3'd6)
      reset_low <= reset_low + 3'd1;

  always_ff @(posedge clk)
    if (reset_low == 3'd6)
      reset_seen <= 1'b1;

  dipole_port_shared : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n_q !== 1'b1) !(bcast_write && dipole_read)
  ) else $error("dipole broadcast during a pair read");

  gather_after_clear : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n_q !== 1'b1) gather_valid |-> seq_clear_done
  ) else $error("gather before the bank clear is complete");

`endif

endmodule

// --------------------------------------------------------------------
// ids_update.sv
// Update partition
// --------------------------------------------------------------------

module ids_update
  import ids_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  // Register bus
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [6:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         reg_ack,
  output logic [15:0]  reg_rdata,

  // Atom load
  input  logic         atom_valid,
  output logic         atom_ready,
  input  logic [151:0] atom_data,

  // Dipole output
  output logic         dipole_valid,
  input  logic         dipole_ready,
  output logic [71:0]  dipole_data,

  // Dipole broadcast
  output logic         bcast_valid,
  output logic [7:0]   bcast_atom,
  output logic [62:0]  bcast_nu,

  // Field gather
  output logic         gather_valid,
  output logic [7:0]   gather_atom,
  input  logic [95:0]  gather_field0,
  input  logic [95:0]  gather_field1,
  input  logic [95:0]  gather_field2,
  input  logic [95:0]  gather_field3,

  // Sequencer
  input  logic [2:0]   seq_phase,
  output logic         seq_done,
  output logic         seq_converged
);

  // Scan chains are stitched after placement
  assign scan_out = 2'b00;

  // ------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------

  // The port reset arrives late in the cycle, so it is registered once
  // before it fans out. Every register, clock-gate enable and memory
  // enable takes this copy, and the partition leaves reset one cycle
  // after its port does.
  logic rst_n_q;

  always_ff @(posedge clk)
    rst_n_q <= rst_n;

  // ------------------------------------------------------------------
  // Phase
  // ------------------------------------------------------------------

  logic [2:0] phase;
  logic [2:0] phase_last;
  logic       load_phase;
  logic       gather_phase;
  logic       output_phase;
  logic       gather_start;
  logic       output_start;
  logic       mix_done;
  logic       output_done;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      phase      <= PHASE_LOAD;
      phase_last <= PHASE_LOAD;
      seq_done   <= 1'b0;
    end else begin
      phase      <= seq_phase;
      phase_last <= phase;
      seq_done   <= mix_done | output_done;
    end
  end

  assign load_phase   = phase == PHASE_LOAD;
  assign gather_phase = phase == PHASE_GATHER;
  assign output_phase = phase == PHASE_OUTPUT;
  assign gather_start = gather_phase & (phase_last != PHASE_GATHER);
  assign output_start = output_phase & (phase_last != PHASE_OUTPUT);

  // ------------------------------------------------------------------
  // Units
  // ------------------------------------------------------------------

  logic [55:0]  tolerance;
  logic [55:0]  convergence;

  logic         mix_nu_read;
  logic         mix_nu_write;
  logic [7:0]   mix_nu_addr;
  logic [63:0]  nu_wdata;
  logic [63:0]  nu_rdata;

  logic         permanent_read;
  logic         permanent_write;
  logic [7:0]   permanent_addr;
  logic [127:0] permanent_wdata;
  logic [127:0] permanent_rdata;

  logic         alpha_write;
  logic [7:0]   alpha_load_addr;
  logic [31:0]  alpha_wdata;
  logic [31:0]  alpha_rdata;

  logic         summed_write;
  logic         summed_write_next;
  logic [7:0]   summed_walk_addr;
  logic [127:0] summed_wdata;
  logic [127:0] summed_rdata;

  logic         out_nu_read;
  logic         out_alpha_read;
  logic [7:0]   out_addr;
  logic         scale_active;
  logic [161:0] scale_product;

  logic         field_read;
  logic [7:0]   field_atom;

  ids_update_mix u_mix (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .scan_en           (scan_en),
    .load_phase        (load_phase),
    .gather_phase      (gather_phase),
    .gather_start      (gather_start),
    .done              (mix_done),
    .atom_valid        (atom_valid),
    .atom_ready        (atom_ready),
    .atom_data         (atom_data),
    .bcast_valid       (bcast_valid),
    .bcast_atom        (bcast_atom),
    .bcast_nu          (bcast_nu),
    .gather_valid      (gather_valid),
    .gather_atom       (gather_atom),
    .gather_field0     (gather_field0),
    .gather_field1     (gather_field1),
    .gather_field2     (gather_field2),
    .gather_field3     (gather_field3),
    .scale_phase       (output_phase),
    .scale_active      (scale_active),
    .alpha_rdata       (alpha_rdata),
    .scale_product     (scale_product),
    .tolerance         (tolerance),
    .convergence       (convergence),
    .converged         (seq_converged),
    .nu_read           (mix_nu_read),
    .nu_write          (mix_nu_write),
    .nu_addr           (mix_nu_addr),
    .nu_wdata          (nu_wdata),
    .nu_rdata          (nu_rdata),
    .permanent_read    (permanent_read),
    .permanent_write   (permanent_write),
    .permanent_addr    (permanent_addr),
    .permanent_wdata   (permanent_wdata),
    .permanent_rdata   (permanent_rdata),
    .alpha_write       (alpha_write),
    .alpha_addr        (alpha_load_addr),
    .alpha_wdata       (alpha_wdata),
    .summed_write      (summed_write),
    .summed_write_next (summed_write_next),
    .summed_addr       (summed_walk_addr),
    .summed_wdata      (summed_wdata)
  );

  ids_update_output u_output (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .output_phase (output_phase),
    .output_start (output_start),
    .done         (output_done),
    .dipole_valid (dipole_valid),
    .dipole_ready (dipole_ready),
    .dipole_data  (dipole_data),
    .nu_read      (out_nu_read),
    .alpha_read   (out_alpha_read),
    .read_addr    (out_addr),
    .scale_active (scale_active),
    .scale_product (scale_product)
  );

  ids_update_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .tolerance         (tolerance),
    .convergence       (convergence),
    .summed_write_next (summed_write_next),
    .field_read        (field_read),
    .field_atom        (field_atom),
    .summed_rdata      (summed_rdata)
  );

  // ------------------------------------------------------------------
  // Memories
  // ------------------------------------------------------------------

  logic nu_read;
  logic nu_write;
  logic permanent_read_enable;
  logic permanent_write_enable;
  logic summed_read;
  logic summed_write_enable;
  logic alpha_read;
  logic alpha_write_enable;

  // Reset holds every enable low, and a write masks a read, because the
  // flops behind them power up at random until the reset reaches them.
  // The checks below show that the two never meet once out of reset.
  assign nu_write               = rst_n_q & mix_nu_write;
  assign nu_read                = rst_n_q & (mix_nu_read | out_nu_read) & ~mix_nu_write;
  assign permanent_write_enable = rst_n_q & permanent_write;
  assign permanent_read_enable  = rst_n_q & permanent_read & ~permanent_write;
  assign summed_write_enable    = rst_n_q & summed_write;
  assign summed_read            = rst_n_q & field_read & ~summed_write;
  assign alpha_write_enable     = rst_n_q & alpha_write;
  assign alpha_read             = rst_n_q & out_alpha_read & ~alpha_write;

  // Load and gather never overlap the output phase, so the output
  // reads share the dipole and polarizability ports without arbitration.
  ids_ram_256x64 u_nu_ram (
    .clk   (clk),
    .read  (nu_read),
    .write (nu_write),
    .addr  (out_nu_read ? out_addr : mix_nu_addr),
    .wdata (nu_wdata),
    .rdata (nu_rdata)
  );

  ids_ram_256x128 u_permanent_ram (
    .clk   (clk),
    .read  (permanent_read_enable),
    .write (permanent_write_enable),
    .addr  (permanent_addr),
    .wdata (permanent_wdata),
    .rdata (permanent_rdata)
  );

  ids_ram_256x128 u_summed_ram (
    .clk   (clk),
    .read  (summed_read),
    .write (summed_write_enable),
    .addr  (field_read ? field_atom : summed_walk_addr),
    .wdata (summed_wdata),
    .rdata (summed_rdata)
  );

  ids_ram_256x32 u_alpha_ram (
    .clk   (clk),
    .read  (alpha_read),
    .write (alpha_write_enable),
    .addr  (out_alpha_read ? out_addr : alpha_load_addr),
    .wdata (alpha_wdata),
    .rdata (alpha_rdata)
  );

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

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

  nu_port_shared: assert property (@(posedge clk) disable iff (!reset_seen || rst_n_q !== 1'b1)
    !((mix_nu_read || out_nu_read) && mix_nu_write))
    else $error("dipole memory read and write in the same cycle");

  permanent_port_shared: assert property (@(posedge clk) disable iff (!reset_seen || rst_n_q !== 1'b1)
    !(permanent_read && permanent_write))
    else $error("permanent field memory read and write in the same cycle");

  summed_port_shared: assert property (@(posedge clk) disable iff (!reset_seen || rst_n_q !== 1'b1)
    !(field_read && summed_write))
    else $error("summed field memory read and write in the same cycle");

  alpha_port_shared: assert property (@(posedge clk) disable iff (!reset_seen || rst_n_q !== 1'b1)
    !(out_alpha_read && alpha_write))
    else $error("polarizability memory read and write in the same cycle");

`endif

endmodule

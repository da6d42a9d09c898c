// --------------------------------------------------------------------
// port_monitor.sv
// Trace of the slice ports in every clock cycle
// --------------------------------------------------------------------

`timescale 1ps / 1ps

module port_monitor;

  // ------------------------------------------------------------------
  // Sampling
  // ------------------------------------------------------------------

  // Values are taken in the step before each edge, so a port that the
  // edge itself changes is never raced against the testbench or a
  // clock gate
  clocking core_edge @(posedge ids_slice_tb.dut.clk);
    input clk            = ids_slice_tb.dut.clk;
    input rst_n          = ids_slice_tb.dut.rst_n;
    input ring_clk       = ids_slice_tb.dut.ring_clk;
    input ring_rst_n     = ids_slice_tb.dut.ring_rst_n;
    input ring_in_valid  = ids_slice_tb.dut.ring_in_valid;
    input ring_in_data   = ids_slice_tb.dut.ring_in_data;
    input ring_out_valid = ids_slice_tb.dut.ring_out_valid;
    input ring_out_data  = ids_slice_tb.dut.ring_out_data;
    input scan_en        = ids_slice_tb.dut.scan_en;
    input scan_in        = ids_slice_tb.dut.scan_in;
    input scan_out       = ids_slice_tb.dut.scan_out;
    input pair_phase     = ids_slice_tb.dut.pair_phase;
    input pair_valid     = ids_slice_tb.dut.pair_valid;
    input pair_ready     = ids_slice_tb.dut.pair_ready;
    input pair_data      = ids_slice_tb.dut.pair_data;
    input atom_valid     = ids_slice_tb.dut.atom_valid;
    input atom_ready     = ids_slice_tb.dut.atom_ready;
    input atom_data      = ids_slice_tb.dut.atom_data;
    input dipole_valid   = ids_slice_tb.dut.dipole_valid;
    input dipole_ready   = ids_slice_tb.dut.dipole_ready;
    input dipole_data    = ids_slice_tb.dut.dipole_data;
  endclocking

  clocking ring_edge @(posedge ids_slice_tb.dut.ring_clk);
    input ring_rst_n     = ids_slice_tb.dut.ring_rst_n;
    input ring_in_valid  = ids_slice_tb.dut.ring_in_valid;
    input ring_in_data   = ids_slice_tb.dut.ring_in_data;
    input ring_out_valid = ids_slice_tb.dut.ring_out_valid;
    input ring_out_data  = ids_slice_tb.dut.ring_out_data;
  endclocking

  // ------------------------------------------------------------------
  // Trace files
  // ------------------------------------------------------------------

  string prefix;
  int    core_file = 0;
  int    ring_file = 0;

  initial begin
    if (!$value$plusargs("port_trace=%s", prefix)) begin
      $display("PORT TRACE FAIL no +port_trace=PREFIX given");
    end else begin
      core_file = $fopen({prefix, ".clk"}, "w");
      ring_file = $fopen({prefix, ".ring_clk"}, "w");
      if (core_file == 0 || ring_file == 0)
        $display("PORT TRACE FAIL trace files not opened at '%s'", prefix);
    end

    // Column names
    if (core_file != 0)
      $fdisplay(core_file, "time_ps clk rst_n ring_clk ring_rst_n ring_in_valid ring_in_data",
                " ring_out_valid ring_out_data scan_en scan_in scan_out pair_phase pair_valid",
                " pair_ready pair_data atom_valid atom_ready atom_data dipole_valid dipole_ready",
                " dipole_data");
    if (ring_file != 0)
      $fdisplay(ring_file, "time_ps ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data");
  end

  // ------------------------------------------------------------------
  // One line an edge
  // ------------------------------------------------------------------

  always @(core_edge)
    if (core_file != 0)
      $fdisplay(core_file, "%0d %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b",
                $time,
                core_edge.clk,
                core_edge.rst_n,
                core_edge.ring_clk,
                core_edge.ring_rst_n,
                core_edge.ring_in_valid,
                core_edge.ring_in_data,
                core_edge.ring_out_valid,
                core_edge.ring_out_data,
                core_edge.scan_en,
                core_edge.scan_in,
                core_edge.scan_out,
                core_edge.pair_phase,
                core_edge.pair_valid,
                core_edge.pair_ready,
                core_edge.pair_data,
                core_edge.atom_valid,
                core_edge.atom_ready,
                core_edge.atom_data,
                core_edge.dipole_valid,
                core_edge.dipole_ready,
                core_edge.dipole_data);

  always @(ring_edge)
    if (ring_file != 0)
      $fdisplay(ring_file, "%0d %b %b %b %b %b",
                $time,
                ring_edge.ring_rst_n,
                ring_edge.ring_in_valid,
                ring_edge.ring_in_data,
                ring_edge.ring_out_valid,
                ring_edge.ring_out_data);

  // A trace without its end line was cut off
  final begin
    if (core_file != 0) begin
      $fdisplay(core_file, "end %0d", $time);
      $fclose(core_file);
    end
    if (ring_file != 0) begin
      $fdisplay(ring_file, "end %0d", $time);
      $fclose(ring_file);
    end
  end

endmodule

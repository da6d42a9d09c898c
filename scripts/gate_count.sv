// --------------------------------------------------------------------
// gate_count.sv
// Edge counts of every memory clock gate
// --------------------------------------------------------------------

`timescale 1ps / 1ps

module gate_count;

  localparam int WRAPPERS = 28;

  // ------------------------------------------------------------------
  // Wrapper signals
  // ------------------------------------------------------------------

  wire   [WRAPPERS-1:0] clocks;
  wire   [WRAPPERS-1:0] gated_clocks;
  wire   [WRAPPERS-1:0] enables;
  string                paths [WRAPPERS];

  // The enable is rebuilt from the wrapper's own ports, so a gate whose
  // enable loses a term or is tied differs from it
`define GATE_COUNT_WRAPPER(index, path) \
  assign clocks[index]       = path.clk; \
  assign gated_clocks[index] = path.macro_clk; \
  assign enables[index]      = path.read | path.write | ~path.rst_n | path.scan_en; \
  initial paths[index]       = `"path`";

  `GATE_COUNT_WRAPPER(0,  ids_slice_tb.dut.u_tile0.u_dipole)
  `GATE_COUNT_WRAPPER(1,  ids_slice_tb.dut.u_tile0.u_g3_table)
  `GATE_COUNT_WRAPPER(2,  ids_slice_tb.dut.u_tile0.u_g5_table)
  `GATE_COUNT_WRAPPER(3,  ids_slice_tb.dut.u_tile0.g_bank[0].u_bank)
  `GATE_COUNT_WRAPPER(4,  ids_slice_tb.dut.u_tile0.g_bank[1].u_bank)
  `GATE_COUNT_WRAPPER(5,  ids_slice_tb.dut.u_tile0.g_bank[2].u_bank)
  `GATE_COUNT_WRAPPER(6,  ids_slice_tb.dut.u_tile1.u_dipole)
  `GATE_COUNT_WRAPPER(7,  ids_slice_tb.dut.u_tile1.u_g3_table)
  `GATE_COUNT_WRAPPER(8,  ids_slice_tb.dut.u_tile1.u_g5_table)
  `GATE_COUNT_WRAPPER(9,  ids_slice_tb.dut.u_tile1.g_bank[0].u_bank)
  `GATE_COUNT_WRAPPER(10, ids_slice_tb.dut.u_tile1.g_bank[1].u_bank)
  `GATE_COUNT_WRAPPER(11, ids_slice_tb.dut.u_tile1.g_bank[2].u_bank)
  `GATE_COUNT_WRAPPER(12, ids_slice_tb.dut.u_tile2.u_dipole)
  `GATE_COUNT_WRAPPER(13, ids_slice_tb.dut.u_tile2.u_g3_table)
  `GATE_COUNT_WRAPPER(14, ids_slice_tb.dut.u_tile2.u_g5_table)
  `GATE_COUNT_WRAPPER(15, ids_slice_tb.dut.u_tile2.g_bank[0].u_bank)
  `GATE_COUNT_WRAPPER(16, ids_slice_tb.dut.u_tile2.g_bank[1].u_bank)
  `GATE_COUNT_WRAPPER(17, ids_slice_tb.dut.u_tile2.g_bank[2].u_bank)
  `GATE_COUNT_WRAPPER(18, ids_slice_tb.dut.u_tile3.u_dipole)
  `GATE_COUNT_WRAPPER(19, ids_slice_tb.dut.u_tile3.u_g3_table)
  `GATE_COUNT_WRAPPER(20, ids_slice_tb.dut.u_tile3.u_g5_table)
  `GATE_COUNT_WRAPPER(21, ids_slice_tb.dut.u_tile3.g_bank[0].u_bank)
  `GATE_COUNT_WRAPPER(22, ids_slice_tb.dut.u_tile3.g_bank[1].u_bank)
  `GATE_COUNT_WRAPPER(23, ids_slice_tb.dut.u_tile3.g_bank[2].u_bank)
  `GATE_COUNT_WRAPPER(24, ids_slice_tb.dut.u_update.u_nu_ram)
  `GATE_COUNT_WRAPPER(25, ids_slice_tb.dut.u_update.u_permanent_ram)
  `GATE_COUNT_WRAPPER(26, ids_slice_tb.dut.u_update.u_summed_ram)
  `GATE_COUNT_WRAPPER(27, ids_slice_tb.dut.u_update.u_alpha_ram)

`undef GATE_COUNT_WRAPPER

  // ------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------

  int unsigned clock_edges     [WRAPPERS];
  int unsigned expected_edges  [WRAPPERS];
  int unsigned gated_edges     [WRAPPERS];
  int unsigned unknown_enables [WRAPPERS];
  int unsigned unknown_gated   [WRAPPERS];
  int unsigned late_unknowns   [WRAPPERS];
  bit          enable_known    [WRAPPERS];

  for (genvar index = 0; index < WRAPPERS; index++) begin : g_wrapper

    // The enable is taken in the step before the edge, where the gate's
    // latch closes on it
    clocking edge_sample @(posedge clocks[index]);
      input enable = enables[index];
    endclocking

    // The first edges come before the parent's reset flop is loaded, so
    // an unknown enable there is counted apart and fails only once the
    // enable has been known
    always @(edge_sample) begin
      clock_edges[index]++;
      if (edge_sample.enable === 1'b1)
        expected_edges[index]++;
      else if (edge_sample.enable !== 1'b0) begin
        unknown_enables[index]++;
        if (enable_known[index])
          late_unknowns[index]++;
      end
      if (!$isunknown(edge_sample.enable))
        enable_known[index] = 1'b1;
    end

    always @(posedge gated_clocks[index])
      if (gated_clocks[index] === 1'b1)
        gated_edges[index]++;
      else
        unknown_gated[index]++;

  end

  // ------------------------------------------------------------------
  // Report
  // ------------------------------------------------------------------

  // The end line tells the runner that every wrapper line was written
  final begin
    for (int index = 0; index < WRAPPERS; index++)
      $display("GATE COUNT %s gated %0d expected %0d clk %0d unknown_enable %0d unknown_gated %0d late_unknown %0d",
               paths[index],
               gated_edges[index],
               expected_edges[index],
               clock_edges[index],
               unknown_enables[index],
               unknown_gated[index],
               late_unknowns[index]);
    $display("GATE COUNT END %0d", WRAPPERS);
  end

endmodule

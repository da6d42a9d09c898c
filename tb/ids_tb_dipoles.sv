// --------------------------------------------------------------------
// ids_tb_dipoles.sv
// Dipole record sink and checker
// --------------------------------------------------------------------

`timescale 1ns / 1ps

module ids_tb_dipoles
  import ids_pkg::*;
  import ids_tb_pkg::*;
(
  input  logic                  clk,
  input  logic                  dipole_valid,
  input  logic [DIPOLE_REC-1:0] dipole_data,
  output logic                  dipole_ready
);

  logic [DIPOLE_REC-1:0] expected [ATOMS];
  string                 case_name = "";

  // Controls
  int                    stall_percent = 0;
  int unsigned           stall_state   = 32'h0000_0001;
  int                    hold_at       = -1;
  bit                    hold          = 1'b0;
  bit                    armed         = 1'b0;

  // Progress
  int                    received    = 0;
  int                    solves_done = 0;
  int                    mismatches  = 0;
  bit                    stalled     = 1'b0;
  logic [DIPOLE_REC-1:0] stalled_data = '0;

  logic                  accept_ready = 1'b0;

  assign dipole_ready = accept_ready;

  task automatic load(input string directory);
    for (int index = 0; index < ATOMS; index++)
      expected[index] = 'x;
    $readmemh({directory, "/expect_dipoles.hex"}, expected);
    case_name = directory;
    for (int index = 0; index < ATOMS; index++)
      if ($isunknown(expected[index]) || expected[index][7:0] != index[7:0] ||
          expected[index][71] != (index == ATOMS - 1)) begin
        fail($sformatf("%s: expected dipole %0d is missing or malformed", directory, index));
        return;
      end
  endtask

  // A core reset abandons the solve
  task automatic abandon();
    received = 0;
    stalled  = 1'b0;
  endtask

  function automatic string describe(input logic [DIPOLE_REC-1:0] record);
    return $sformatf("atom %0d mu (%0d, %0d, %0d) last %b", record[7:0],
                     $signed(record[28:8]), $signed(record[49:29]),
                     $signed(record[70:50]), record[71]);
  endfunction

  always @(posedge clk) begin
    bit accept;
    bit ready;

    accept = (dipole_valid === 1'b1) && (accept_ready === 1'b1);

    // A record that waits must stay as it is
    if (stalled && (dipole_valid !== 1'b1 || dipole_data !== stalled_data))
      fail($sformatf("dipole record changed while waiting: valid %b, data %h, was %h",
                     dipole_valid, dipole_data, stalled_data));
    stalled      = armed && (dipole_valid === 1'b1) && (accept_ready !== 1'b1);
    stalled_data = dipole_data;

    if (accept) begin
      if (dipole_data !== expected[received]) begin
        mismatches++;
        fail($sformatf("%s dipole %0d: expected %s, got %s (%h)", case_name, received,
                       describe(expected[received]), describe(dipole_data), dipole_data));
      end
      received++;
      if (received == ATOMS) begin
        received = 0;
        solves_done++;
      end
    end

    // Ready for the next edge, once the first reset has acted
    ready = armed && !hold && received != hold_at;
    if (ready && stall_percent > 0) begin
      stall_state = next_random(stall_state);
      ready       = (stall_state % 100) >= stall_percent;
    end
    accept_ready <= ready;
  end

endmodule

// --------------------------------------------------------------------
// ids_tb_atoms.sv
// Atom record source for the load phase
// --------------------------------------------------------------------

`timescale 1ns / 1ps

module ids_tb_atoms
  import ids_pkg::*;
  import ids_tb_pkg::*;
(
  input  logic                clk,
  input  logic                atom_ready,
  output logic                atom_valid,
  output logic [ATOM_REC-1:0] atom_data
);

  logic [ATOM_REC-1:0] records [ATOMS];
  int                  order   [ATOMS];

  // Controls
  int                  stall_percent = 0;
  int unsigned         stall_state   = 32'h0000_0001;
  bit                  shuffle       = 1'b0;
  int                  lead          = 0;
  bit                  hold_last     = 1'b0;
  bit                  release_last  = 1'b0;
  bit                  abort         = 1'b0;

  // Progress
  bit                  active = 1'b0;
  int                  sent   = 0;

  logic                offer_valid = 1'b0;
  logic [ATOM_REC-1:0] offer_data  = '0;

  assign atom_valid = offer_valid;
  assign atom_data  = offer_data;

  initial
    for (int index = 0; index < ATOMS; index++)
      order[index] = index;

  task automatic load(input string directory);
    bit seen [ATOMS];

    if (active)
      fail("atom records replaced during a load");
    for (int index = 0; index < ATOMS; index++) begin
      records[index] = 'x;
      seen[index]    = 1'b0;
    end
    $readmemh({directory, "/atoms.hex"}, records);

    // Each index exactly once
    for (int index = 0; index < ATOMS; index++) begin
      if ($isunknown(records[index][7:0])) begin
        fail($sformatf("%s: atom record %0d is missing", directory, index));
        return;
      end
      if (seen[records[index][7:0]]) begin
        fail($sformatf("%s: atom %0d appears twice", directory, records[index][7:0]));
        return;
      end
      seen[records[index][7:0]] = 1'b1;
    end
  endtask

  // Sends the 256 records. With hold_last set, the last one waits for
  // release_last, so that configuration can be written before the pair
  // phase latches the pair count.
  task automatic send();
    int          pick;
    int          swap;
    int unsigned draw;

    // The first lead records go in reverse order
    for (int index = 0; index < ATOMS; index++)
      order[index] = (index < lead) ? lead - 1 - index : index;
    if (shuffle) begin
      draw = stall_state ^ 32'h5a5a_0f0f;
      for (int index = ATOMS - 1; index > 0; index--) begin
        draw         = next_random(draw);
        pick         = int'(draw % (index + 1));
        swap         = order[index];
        order[index] = order[pick];
        order[pick]  = swap;
      end
    end
    sent   = 0;
    abort  = 1'b0;
    active = 1'b1;
    wait (active == 1'b0);
  endtask

  always @(posedge clk) begin
    bit accept;
    bit offer;

    accept = (offer_valid === 1'b1) && (atom_ready === 1'b1);
    if (accept)
      sent++;

    if (!active || abort || sent == ATOMS) begin
      active = 1'b0;
      offer  = 1'b0;
    end else if (offer_valid === 1'b1 && !accept) begin
      offer = 1'b1;
    end else if (sent == ATOMS - 1 && hold_last && !release_last) begin
      offer = 1'b0;
    end else begin
      offer = 1'b1;
      if (stall_percent > 0) begin
        stall_state = next_random(stall_state);
        offer       = (stall_state % 100) >= stall_percent;
      end
    end
    offer_valid <= offer;
    offer_data  <= offer ? records[order[sent % ATOMS]] : '0;
  end

endmodule

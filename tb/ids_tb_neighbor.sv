// --------------------------------------------------------------------
// ids_tb_neighbor.sv
// Pair list source standing in for the neighbor block
// --------------------------------------------------------------------

`timescale 1ns / 1ps

module ids_tb_neighbor
  import ids_pkg::*;
  import ids_tb_pkg::*;
(
  input  logic                 clk,
  input  logic                 pair_phase,
  input  logic                 pair_ready,
  output logic                 pair_valid,
  output logic [BEAT_BITS-1:0] pair_data
);

  // ------------------------------------------------------------------
  // List and controls
  // ------------------------------------------------------------------

  logic [BEAT_BITS-1:0] beats [MAX_BEATS];
  int                   beat_count = 0;
  int                   real_pairs = 0;

  int                   stall_percent = 0;
  int unsigned          stall_state   = 32'h0000_0001;
  int                   hold_beat     = -1;
  int                   hold_list     = -1;
  int                   early_offers  = 0;
  bit                   armed         = 1'b0;

  logic                 offer_valid = 1'b0;
  logic [BEAT_BITS-1:0] offer_data  = '0;

  assign pair_valid = offer_valid;
  assign pair_data  = offer_data;

  // ------------------------------------------------------------------
  // Progress
  // ------------------------------------------------------------------

  localparam int HISTORY = 64;

  longint               cycle           = 0;
  bit                   sending         = 1'b0;
  bit                   early_pending   = 1'b0;
  bit                   holding         = 1'b0;
  bit                   phase_before    = 1'b0;
  int                   beat_index      = 0;
  int                   beats_accepted  = 0;
  int                   lists_started   = 0;
  int                   lists_completed = 0;
  int                   lists_dropped   = 0;
  int                   early_cycles    = 0;
  longint               rise_cycle   [HISTORY];
  longint               first_accept [HISTORY];

  initial begin
    for (int index = 0; index < HISTORY; index++) begin
      rise_cycle[index]   = 0;
      first_accept[index] = 0;
    end
  end

  // ------------------------------------------------------------------
  // Case loading
  // ------------------------------------------------------------------

  function automatic bit is_control(input logic [PAIR_BITS-1:0] record);
    return record[7:0] == record[15:8];
  endfunction

  function automatic bit is_end(input logic [PAIR_BITS-1:0] record);
    return is_control(record) && record[35:16] == END_CODE;
  endfunction

  task automatic load(input string directory, input int count);
    logic [PAIR_BITS-1:0] record;
    bit                   ended;

    if (sending)
      fail("pair list replaced while a list is being sent");
    for (int index = 0; index < MAX_BEATS; index++)
      beats[index] = 'x;
    $readmemh({directory, "/pairs.hex"}, beats);
    beat_count = count;
    real_pairs = 0;
    ended      = 1'b0;

    // Real pairs up to the end mark, which must be in the last beat
    for (int index = 0; index < count && !ended; index++) begin
      for (int slot = 0; slot < 2 && !ended; slot++) begin
        record = beats[index][slot * PAIR_BITS +: PAIR_BITS];
        if ($isunknown(record)) begin
          fail($sformatf("%s: pair beat %0d is missing", directory, index));
          ended = 1'b1;
        end else if (is_end(record)) begin
          ended = 1'b1;
          if (index != count - 1)
            fail($sformatf("%s: end mark in beat %0d of %0d", directory, index, count));
        end else if (!is_control(record)) begin
          real_pairs++;
        end
      end
    end
    if (!ended)
      fail($sformatf("%s: no end mark in %0d beats", directory, count));
  endtask

  // Tiles that hold a pair once the first beats of a list are dealt
  function automatic int pairs_in_first(input int count);
    int total;
    total = 0;
    for (int index = 0; index < count; index++)
      for (int slot = 0; slot < 2; slot++)
        if (!is_control(beats[index][slot * PAIR_BITS +: PAIR_BITS]))
          total++;
    return total;
  endfunction

  // ------------------------------------------------------------------
  // Beat source
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    bit accept;
    bit rise;
    bit fall;
    bit offer;

    // Nothing is judged before the first reset has acted
    cycle++;
    accept = (offer_valid === 1'b1) && (pair_ready === 1'b1);
    rise   = armed && (pair_phase === 1'b1) && !phase_before;
    fall   = (pair_phase !== 1'b1) && phase_before;
    phase_before = armed && (pair_phase === 1'b1);

    // A new list for every rise
    if (rise) begin
      if (sending)
        fail("pair_phase rose while a list was still being sent");
      sending       = 1'b1;
      early_pending = 1'b0;
      beat_index    = 0;
      rise_cycle[lists_started % HISTORY] = cycle;
      lists_started++;
    end

    if (accept) begin
      if (pair_phase !== 1'b1)
        fail($sformatf("pair beat %0d taken while pair_phase is low", beat_index));
      if (!sending) begin
        fail("pair beat taken outside a list");
      end else begin
        if (beat_index == 0)
          first_accept[(lists_started - 1) % HISTORY] = cycle;
        beats_accepted++;
        if (beat_index == beat_count - 1) begin
          sending    = 1'b0;
          beat_index = 0;
          lists_completed++;
          if (early_offers > 0) begin
            early_offers--;
            early_pending = 1'b1;
          end
        end else begin
          beat_index++;
        end
      end
    end

    // The rest of a list is dropped when pair_phase falls before its end
    if (fall && sending) begin
      sending = 1'b0;
      lists_dropped++;
    end

    // Next beat
    holding = 1'b0;
    if (offer_valid === 1'b1 && !accept && !fall) begin
      offer = 1'b1;
    end else if (sending) begin
      holding = beat_index == hold_beat &&
                (hold_list < 0 || hold_list == lists_started - 1);
      offer   = !holding;
      if (offer && stall_percent > 0) begin
        stall_state = next_random(stall_state);
        offer       = (stall_state % 100) >= stall_percent;
      end
    end else begin
      offer = early_pending;
    end
    if (offer && early_pending && pair_phase !== 1'b1)
      early_cycles++;
    offer_valid <= offer;
    offer_data  <= offer ? beats[beat_index] : '0;
  end

endmodule

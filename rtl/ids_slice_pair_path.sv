// --------------------------------------------------------------------
// ids_slice_pair_path.sv
// Pair port registers, beat buffer and list control
// --------------------------------------------------------------------

module ids_slice_pair_path
  import ids_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Pair port
  output logic                  pair_phase,
  input  logic                  pair_valid,
  output logic                  pair_ready,
  input  logic [BEAT_BITS-1:0]  pair_data,

  // Sequencer and registers
  input  logic                  enter_pairs,
  input  logic                  tiles_cleared,
  input  logic [15:0]           pair_count,
  output logic                  end_dealt,
  output logic                  distributor_empty,
  output logic                  count_mismatch,

  // Tile feeds
  output logic [TILES-1:0]      tile_pair_valid,
  output logic [PAIR_BITS-1:0]  tile_pair_data [TILES],
  input  logic [TILES-1:0]      tile_pair_ready
);

  localparam int BEAT_DEPTH = 4;
  localparam int KIND_BITS  = 4;

  // --------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------

  logic                 beat_valid;
  logic [BEAT_BITS-1:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pair_valid && pair_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= pair_data;
  end

  // --------------------------------------------------------------------
  // End mark at the port
  // --------------------------------------------------------------------

  // The end mark is decoded from the port itself, ahead of the register,
  // so that pair_phase and pair_ready fall in the cycle after the end beat
  // and no beat of the next replay is taken.
  logic port_end_slot0;
  logic port_end_slot1;
  logic port_end_accepted;

  assign port_end_slot0 = (pair_data[7:0] == pair_data[15:8])
                       && (pair_data[35:16] == END_CODE);
  assign port_end_slot1 = (pair_data[PAIR_BITS+7:PAIR_BITS] == pair_data[PAIR_BITS+15:PAIR_BITS+8])
                       && (pair_data[PAIR_BITS+35:PAIR_BITS+16] == END_CODE);
  assign port_end_accepted = pair_valid && pair_ready && (port_end_slot0 || port_end_slot1);

  // --------------------------------------------------------------------
  // Slot kinds
  // --------------------------------------------------------------------

  logic slot0_control;
  logic slot1_control;
  logic slot0_end;
  logic slot1_end;
  logic [KIND_BITS-1:0] beat_kind;

  assign slot0_control = beat_data[7:0] == beat_data[15:8];
  assign slot1_control = beat_data[PAIR_BITS+7:PAIR_BITS] == beat_data[PAIR_BITS+15:PAIR_BITS+8];
  assign slot0_end     = slot0_control && (beat_data[35:16] == END_CODE);
  assign slot1_end     = slot1_control && (beat_data[PAIR_BITS+35:PAIR_BITS+16] == END_CODE);

  // Slot 1 is dropped when slot 0 already closes the list
  assign beat_kind[0] = !slot0_control;
  assign beat_kind[1] = slot0_end;
  assign beat_kind[2] = !slot0_end && !slot1_control;
  assign beat_kind[3] = !slot0_end && slot1_end;

  // --------------------------------------------------------------------
  // Beat buffer
  // --------------------------------------------------------------------

  logic                               head_valid;
  logic [KIND_BITS+BEAT_BITS-1:0]     head_entry;
  logic                               head_pop;
  logic [$clog2(BEAT_DEPTH+1)-1:0]    buffer_count;

  ids_slice_fifo #(
    .WIDTH (KIND_BITS + BEAT_BITS),
    .DEPTH (BEAT_DEPTH)
  ) u_beat_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (beat_valid),
    .push_data  ({beat_kind, beat_data}),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_data  (head_entry),
    .count      (buffer_count)
  );

  // --------------------------------------------------------------------
  // Pair phase and ready
  // --------------------------------------------------------------------

  // Room is counted for the beat in the port register and for one more
  // beat that can arrive while the registered ready is still high.
  logic       list_open_next;
  logic [3:0] occupancy;
  logic       buffer_room;

  assign list_open_next = enter_pairs || (pair_phase && !port_end_accepted);
  assign occupancy      = 4'(buffer_count) + 4'(beat_valid) + 4'(pair_ready);
  assign buffer_room    = occupancy < 4'(BEAT_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_phase <= 1'b0;
      pair_ready <= 1'b0;
    end else begin
      pair_phase <= list_open_next;
      pair_ready <= list_open_next && tiles_cleared && buffer_room;
    end
  end

  // --------------------------------------------------------------------
  // Dealer
  // --------------------------------------------------------------------

  logic dealer_idle;

  ids_slice_dealer u_dealer (
    .clk             (clk),
    .rst_n           (rst_n),
    .enter_pairs     (enter_pairs),
    .pair_count      (pair_count),
    .head_valid      (head_valid),
    .head_kind       (head_entry[KIND_BITS+BEAT_BITS-1:BEAT_BITS]),
    .head_beat       (head_entry[BEAT_BITS-1:0]),
    .head_pop        (head_pop),
    .end_dealt       (end_dealt),
    .feeds_empty     (dealer_idle),
    .count_mismatch  (count_mismatch),
    .tile_pair_valid (tile_pair_valid),
    .tile_pair_data  (tile_pair_data),
    .tile_pair_ready (tile_pair_ready)
  );

  assign distributor_empty = !beat_valid && !head_valid && dealer_idle;

endmodule

// --------------------------------------------------------------------
// ids_slice_dealer.sv
// Pair slots dealt to the tiles in rotation
// --------------------------------------------------------------------

module ids_slice_dealer
  import ids_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enter_pairs,
  input  logic [15:0]           pair_count,

  // Beat buffer head
  input  logic                  head_valid,
  input  logic [3:0]            head_kind,
  input  logic [BEAT_BITS-1:0]  head_beat,
  output logic                  head_pop,

  // List status
  output logic                  end_dealt,
  output logic                  feeds_empty,
  output logic                  count_mismatch,

  // Tile feeds
  output logic [TILES-1:0]      tile_pair_valid,
  output logic [PAIR_BITS-1:0]  tile_pair_data [TILES],
  input  logic [TILES-1:0]      tile_pair_ready
);

  // --------------------------------------------------------------------
  // Current slot
  // --------------------------------------------------------------------

  logic                 slot_select;
  logic                 slot_real;
  logic                 slot_end;
  logic [PAIR_BITS-1:0] slot_record;

  assign slot_real   = slot_select ? head_kind[2] : head_kind[0];
  assign slot_end    = slot_select ? head_kind[3] : head_kind[1];
  assign slot_record = slot_select ? head_beat[BEAT_BITS-1:PAIR_BITS] : head_beat[PAIR_BITS-1:0];

  // --------------------------------------------------------------------
  // Dealing decisions
  // --------------------------------------------------------------------

  logic [1:0]       rotation;
  logic [TILES-1:0] end_given;
  logic [TILES-1:0] end_load;
  logic [TILES-1:0] real_load;
  logic [TILES-1:0] feed_load;
  logic             deal_real;
  logic             end_complete;
  logic             slot_done;

  assign deal_real = head_valid && slot_real && !tile_pair_valid[rotation];

  // The end slot goes to every tile, each as soon as its feed is free
  for (genvar t = 0; t < TILES; t++) begin : g_load
    assign real_load[t] = deal_real && (rotation == t);
    assign end_load[t]  = head_valid && slot_end && !end_given[t] && !tile_pair_valid[t];
    assign feed_load[t] = real_load[t] || end_load[t];
  end

  assign end_complete = head_valid && slot_end && ((end_given | end_load) == {TILES{1'b1}});
  assign slot_done    = deal_real || end_complete || (head_valid && !slot_real && !slot_end);
  assign head_pop     = slot_done && (slot_select || slot_end);

  always_ff @(posedge clk) begin
    if (!rst_n || enter_pairs) begin
      slot_select <= 1'b0;
    end else if (slot_done) begin
      slot_select <= !head_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || enter_pairs) begin
      rotation <= '0;
    end else if (deal_real) begin
      rotation <= rotation + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || enter_pairs) begin
      end_given <= '0;
    end else begin
      end_given <= end_given | end_load;
    end
  end

  // --------------------------------------------------------------------
  // Tile feed registers
  // --------------------------------------------------------------------

  for (genvar t = 0; t < TILES; t++) begin : g_feed
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_pair_valid[t] <= 1'b0;
      end else if (feed_load[t]) begin
        tile_pair_valid[t] <= 1'b1;
      end else if (tile_pair_ready[t]) begin
        tile_pair_valid[t] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (feed_load[t]) begin
        tile_pair_data[t] <= slot_record;
      end
    end
  end

  assign feeds_empty = (tile_pair_valid == '0);
  assign end_dealt   = (end_given == {TILES{1'b1}}) && feeds_empty;

  // --------------------------------------------------------------------
  // Pair count check
  // --------------------------------------------------------------------

  logic [15:0] expected_pairs;
  logic [15:0] dealt_pairs;
  logic        dealt_overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_pairs <= '0;
    end else if (enter_pairs) begin
      expected_pairs <= pair_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || enter_pairs) begin
      dealt_pairs    <= '0;
      dealt_overflow <= 1'b0;
    end else if (deal_real) begin
      dealt_pairs    <= dealt_pairs + 1'b1;
      dealt_overflow <= dealt_overflow || (dealt_pairs == 16'hFFFF);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_mismatch <= 1'b0;
    end else begin
      count_mismatch <= end_complete && (dealt_overflow || (dealt_pairs != expected_pairs));
    end
  end

endmodule

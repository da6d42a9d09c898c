// --------------------------------------------------------------------
// ids_slice_registers.sv
// Control and status registers of the top
// --------------------------------------------------------------------

module ids_slice_registers
  import ids_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Register bus
  input  logic             request,
  input  logic             write,
  input  logic [6:0]       address,
  input  logic [15:0]      write_data,
  output logic             ack,
  output logic [15:0]      read_data,

  // Status inputs
  input  logic [2:0]       seq_phase,
  input  logic             converged,
  input  logic             tiles_cleared,
  input  logic             pair_phase,
  input  logic             count_mismatch,
  input  logic [7:0]       iter_count,
  input  logic [TILES-1:0] tile_idle,
  input  logic [TILES-1:0] tile_clear_done,
  input  logic [TILES-1:0] tile_overflow,

  // Control outputs
  output logic [15:0]      pair_count,
  output logic [7:0]       iter_limit
);

  // --------------------------------------------------------------------
  // Writes
  // --------------------------------------------------------------------

  logic write_strobe;
  logic count_error;

  assign write_strobe = request && write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_count <= '0;
    end else if (write_strobe && (address == REG_PAIR_COUNT)) begin
      pair_count <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iter_limit <= ITER_LIMIT_RESET;
    end else if (write_strobe && (address == REG_ITER_LIMIT)) begin
      iter_limit <= write_data[7:0];
    end
  end

  // A mismatch in the same cycle as a clearing write stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_error <= 1'b0;
    end else if (count_mismatch) begin
      count_error <= 1'b1;
    end else if (write_strobe && (address == REG_ERROR) && write_data[0]) begin
      count_error <= 1'b0;
    end
  end

  // --------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------

  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    case (address)
      REG_ID:                 read_value = ID_VALUE;
      REG_STATUS:             read_value = {10'd0, pair_phase, tiles_cleared, converged, seq_phase};
      REG_ERROR:              read_value = {15'd0, count_error};
      REG_PAIR_COUNT:         read_value = pair_count;
      REG_ITER_LIMIT:         read_value = {8'd0, iter_limit};
      REG_ITER_COUNT:         read_value = {8'd0, iter_count};
      REG_TILE_STAT0:         read_value = {tile_overflow[0], 13'd0, tile_clear_done[0], tile_idle[0]};
      REG_TILE_STAT0 + 7'd1:  read_value = {tile_overflow[1], 13'd0, tile_clear_done[1], tile_idle[1]};
      REG_TILE_STAT0 + 7'd2:  read_value = {tile_overflow[2], 13'd0, tile_clear_done[2], tile_idle[2]};
      REG_TILE_STAT0 + 7'd3:  read_value = {tile_overflow[3], 13'd0, tile_clear_done[3], tile_idle[3]};
      default:                read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack       <= 1'b0;
      read_data <= '0;
    end else begin
      ack       <= request;
      read_data <= request ? read_value : read_data;
    end
  end

endmodule

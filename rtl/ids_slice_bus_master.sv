// --------------------------------------------------------------------
// ids_slice_bus_master.sv
// Core side of the ring crossing, register bus
// --------------------------------------------------------------------

module ids_slice_bus_master
  import ids_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Crossing from the ring node
  input  logic             cross_request,
  input  logic             cross_write,
  input  logic [6:0]       cross_address,
  input  logic [15:0]      cross_write_data,
  output logic             cross_ack,
  output logic             cross_error,
  output logic [15:0]      cross_read_data,

  // Shared bus fields
  output logic             bus_write,
  output logic [6:0]       bus_address,
  output logic [15:0]      bus_write_data,

  // Top registers
  output logic             local_request,
  input  logic             local_ack,
  input  logic [15:0]      local_read_data,

  // Update partition
  output logic             update_request,
  input  logic             update_ack,
  input  logic [15:0]      update_read_data,

  // Tiles
  output logic             tile_request,
  input  logic [TILES-1:0] tile_ack,
  input  logic [15:0]      tile0_read_data
);

  typedef enum logic [2:0] {
    UNARMED,
    IDLE,
    ISSUE,
    WAIT,
    ACKED
  } state_t;

  // --------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------

  logic request_seen;

  ids_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (cross_request),
    .q   (request_seen)
  );

  // --------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------

  logic to_local;
  logic to_update;
  logic to_tiles;

  assign to_local  = (bus_address[6:4] == 3'd0);
  assign to_update = (bus_address[6:4] == 3'd1);
  assign to_tiles  = (bus_address[6:4] == 3'd2);

  // --------------------------------------------------------------------
  // Acknowledge collection
  // --------------------------------------------------------------------

  state_t           state;
  logic             local_pending;
  logic             update_pending;
  logic [TILES-1:0] tile_pending;
  logic             access_done;
  logic             abandoned;
  logic [15:0]      answer_data;

  assign access_done = (state == WAIT)
                    && (!local_pending || local_ack)
                    && (!update_pending || update_ack)
                    && ((tile_pending & ~tile_ack) == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_pending  <= 1'b0;
      update_pending <= 1'b0;
      tile_pending   <= '0;
    end else if (state == ISSUE) begin
      local_pending  <= to_local;
      update_pending <= to_update;
      tile_pending   <= {TILES{to_tiles}};
    end else begin
      local_pending  <= local_pending && !local_ack;
      update_pending <= update_pending && !update_ack;
      tile_pending   <= tile_pending & ~tile_ack;
    end
  end

  // Read data comes with the acknowledge that carries it, and tile 0 can
  // answer before the other tiles. Unmapped addresses read zero.
  logic [15:0] answer_now;

  always_comb begin
    if (local_pending && local_ack) begin
      answer_now = local_read_data;
    end else if (update_pending && update_ack) begin
      answer_now = update_read_data;
    end else if (tile_pending[0] && tile_ack[0]) begin
      answer_now = tile0_read_data;
    end else begin
      answer_now = answer_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (state == ISSUE)) begin
      answer_data <= '0;
    end else begin
      answer_data <= answer_now;
    end
  end

  // --------------------------------------------------------------------
  // Handshake state
  // --------------------------------------------------------------------

  // A request that falls while its access runs belongs to a ring side
  // that was reset. The access is finished but not acknowledged, so that
  // the ring side's next request is not answered with this one's data.
  always_ff @(posedge clk) begin
    if (!rst_n || (state == IDLE)) begin
      abandoned <= 1'b0;
    end else if (!request_seen) begin
      abandoned <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= UNARMED;
    end else begin
      case (state)
        UNARMED: state <= request_seen ? ACKED : IDLE;
        IDLE:    state <= request_seen ? ISSUE : IDLE;
        ISSUE:   state <= WAIT;
        WAIT: begin
          if (access_done) begin
            state <= (abandoned || !request_seen) ? IDLE : ACKED;
          end
        end
        ACKED:   state <= request_seen ? ACKED : IDLE;
        default: state <= UNARMED;
      endcase
    end
  end

  // --------------------------------------------------------------------
  // Answer to the ring node
  // --------------------------------------------------------------------

  // An answer that has been given is held, through a core reset too,
  // until its request falls, since the ring node may take it at any
  // time until then. After a core reset a request that is high and not
  // yet answered is answered with an error and no access, because its
  // fields may predate the reset.
  logic answer_held;

  assign answer_held = cross_ack && request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!answer_held) begin
        cross_ack       <= 1'b0;
        cross_error     <= 1'b0;
        cross_read_data <= '0;
      end
    end else if ((state == UNARMED) && request_seen && !cross_ack) begin
      cross_ack       <= 1'b1;
      cross_error     <= 1'b1;
      cross_read_data <= '0;
    end else if (access_done && !abandoned && request_seen) begin
      cross_ack       <= 1'b1;
      cross_error     <= 1'b0;
      cross_read_data <= answer_now;
    end else if (cross_ack && !request_seen) begin
      cross_ack       <= 1'b0;
    end
  end

  // --------------------------------------------------------------------
  // Bus fields and request pulses
  // --------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_write      <= 1'b0;
      bus_address    <= '0;
      bus_write_data <= '0;
    end else if ((state == IDLE) && request_seen) begin
      bus_write      <= cross_write;
      bus_address    <= cross_address;
      bus_write_data <= cross_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_request  <= 1'b0;
      update_request <= 1'b0;
      tile_request   <= 1'b0;
    end else begin
      local_request  <= (state == ISSUE) && to_local;
      update_request <= (state == ISSUE) && to_update;
      tile_request   <= (state == ISSUE) && to_tiles;
    end
  end

endmodule

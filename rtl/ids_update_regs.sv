// --------------------------------------------------------------------
// ids_update_regs.sv
// Update partition registers on the register bus
// --------------------------------------------------------------------

module ids_update_regs
  import ids_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Register bus
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [6:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         reg_ack,
  output logic [15:0]  reg_rdata,

  // Convergence
  output logic [55:0]  tolerance,
  input  logic [55:0]  convergence,

  // Summed field memory
  input  logic         summed_write_next,
  output logic         field_read,
  output logic [7:0]   field_atom,
  input  logic [127:0] summed_rdata
);

  // ------------------------------------------------------------------
  // Request capture
  // ------------------------------------------------------------------

  logic        request_q;
  logic        write_q;
  logic [6:0]  address_q;
  logic [15:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_q <= 1'b0;
    else
      request_q <= reg_req;
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      write_q   <= reg_we;
      address_q <= reg_addr;
      wdata_q   <= reg_wdata;
    end
  end

  // ------------------------------------------------------------------
  // Summed field read
  // ------------------------------------------------------------------

  logic       field_access;
  logic       field_wanted;
  logic       field_issue;
  logic       field_waiting;
  logic       field_returned;
  logic [1:0] field_lane;

  assign field_access = request_q & ~write_q
                      & (address_q == REG_FIELD_LO || address_q == REG_FIELD_HI);

  // The walk writes the summed field every other cycle, so the read
  // waits for a cycle that the walk leaves free.
  assign field_wanted = field_access | field_waiting;
  assign field_issue  = field_wanted & ~summed_write_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_waiting  <= 1'b0;
      field_read     <= 1'b0;
      field_returned <= 1'b0;
    end else begin
      field_waiting  <= field_wanted & ~field_issue;
      field_read     <= field_issue;
      field_returned <= field_read;
    end
  end

  // ------------------------------------------------------------------
  // Register writes
  // ------------------------------------------------------------------

  logic register_write;

  assign register_write = request_q & write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tolerance  <= 56'd0;
      field_atom <= 8'd0;
      field_lane <= 2'd0;
    end else if (register_write) begin
      case (address_q)
        REG_TOL0:      tolerance[15:0]  <= wdata_q;
        REG_TOL0 + 1:  tolerance[31:16] <= wdata_q;
        REG_TOL0 + 2:  tolerance[47:32] <= wdata_q;
        REG_TOL0 + 3:  tolerance[55:48] <= wdata_q[7:0];
        REG_FIELD_SEL: begin
          field_atom <= wdata_q[7:0];
          field_lane <= wdata_q[9:8];
        end
        default: ;
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Read data and acknowledge
  // ------------------------------------------------------------------

  logic [15:0] register_data;
  logic [31:0] lane_data;

  always_comb begin
    case (address_q)
      REG_TOL0:       register_data = tolerance[15:0];
      REG_TOL0 + 1:   register_data = tolerance[31:16];
      REG_TOL0 + 2:   register_data = tolerance[47:32];
      REG_TOL0 + 3:   register_data = {8'd0, tolerance[55:48]};
      REG_CONV0:      register_data = convergence[15:0];
      REG_CONV0 + 1:  register_data = convergence[31:16];
      REG_CONV0 + 2:  register_data = convergence[47:32];
      REG_CONV0 + 3:  register_data = {8'd0, convergence[55:48]};
      REG_FIELD_SEL:  register_data = {6'd0, field_lane, field_atom};
      default:        register_data = 16'd0;
    endcase
  end

  assign lane_data = summed_rdata[32*field_lane +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 16'd0;
    end else begin
      reg_ack <= (request_q & ~field_access) | field_returned;
      if (field_returned)
        reg_rdata <= (address_q == REG_FIELD_HI) ? lane_data[31:16] : lane_data[15:0];
      else if (request_q && !write_q)
        reg_rdata <= register_data;
      else
        reg_rdata <= 16'd0;
    end
  end

endmodule

// --------------------------------------------------------------------
// ids_tile_registers.sv
// Tile register bus and kernel table writes
// --------------------------------------------------------------------

module ids_tile_registers
  import ids_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Register bus
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [6:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  // Table write
  output logic        table_write,
  output logic        table_select,
  output logic [5:0]  table_knot,
  output logic [27:0] table_entry,
  input  logic        table_written
);

  // --------------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------------

  logic        request;
  logic        request_write;
  logic [6:0]  request_addr;
  logic [15:0] request_data;

  always_ff @(posedge clk)
    if (!rst_n)
      request <= 1'b0;
    else
      request <= reg_req;

  always_ff @(posedge clk)
    if (reg_req) begin
      request_write <= reg_we;
      request_addr  <= reg_addr;
      request_data  <= reg_wdata;
    end

  // --------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------

  logic [6:0]  table_addr;
  logic [15:0] table_lo;
  logic [11:0] table_hi;
  logic        store;

  assign store = request & request_write & (request_addr == REG_TABLE_HI);

  always_ff @(posedge clk)
    if (!rst_n) begin
      table_addr  <= '0;
      table_lo    <= '0;
      table_hi    <= '0;
      table_write <= 1'b0;
    end else begin
      if (request && request_write) begin
        case (request_addr)
          REG_TABLE_ADDR : table_addr <= request_data[6:0];
          REG_TABLE_LO   : table_lo   <= request_data;
          REG_TABLE_HI   : table_hi   <= request_data[11:0];
          default        : ;
        endcase
      end
      if (store)
        table_write <= 1'b1;
      else if (table_written) begin
        table_write <= 1'b0;
        table_addr  <= table_addr + 7'd1;
      end
    end

  assign table_select = table_addr[6];
  assign table_knot   = table_addr[5:0];
  assign table_entry  = {table_hi, table_lo};

  // --------------------------------------------------------------------
  // Acknowledge and read data
  // --------------------------------------------------------------------

  // A TABLE_HI write is acknowledged once the entry is stored
  always_ff @(posedge clk)
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= (request & ~store) | table_written;
      reg_rdata <= '0;
      if (request && !request_write) begin
        case (request_addr)
          REG_TABLE_ADDR : reg_rdata <= {9'h0, table_addr};
          REG_TABLE_LO   : reg_rdata <= table_lo;
          REG_TABLE_HI   : reg_rdata <= {4'h0, table_hi};
          default        : reg_rdata <= '0;
        endcase
      end
    end

endmodule

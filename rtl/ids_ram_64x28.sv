// --------------------------------------------------------------------
// ids_ram_64x28.sv
// Single-port SRAM wrapper
// --------------------------------------------------------------------

module ids_ram_64x28 (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // One access a cycle
  one_access: assert property (@(posedge clk) !(read === 1'b1 && write === 1'b1))
    else $error("read and write in the same cycle");

endmodule

// --------------------------------------------------------------------
// ids_regfile_128x64.sv
// Two-port register file wrapper
// --------------------------------------------------------------------

module ids_regfile_128x64 (
  input  logic        clk,
  input  logic        read,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        write,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

  // Known requests
  // The enables are checked from the first edge at which they are known,
  // because they stay unknown until the parent's reset reaches its flops.
  read_known: assert property (@(posedge clk) !$isunknown(read) |=> !$isunknown(read))
    else $error("read enable became unknown");
  write_known: assert property (@(posedge clk) !$isunknown(write) |=> !$isunknown(write))
    else $error("write enable became unknown");
  raddr_known: assert property (@(posedge clk) read === 1'b1 |-> !$isunknown(raddr))
    else $error("read address unknown");
  waddr_known: assert property (@(posedge clk) write === 1'b1 |-> !$isunknown({waddr, wmask}))
    else $error("write address or mask unknown");

endmodule

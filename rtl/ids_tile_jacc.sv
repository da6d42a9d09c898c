// --------------------------------------------------------------------
// ids_tile_jacc.sv
// Field bank read-modify-write with write forwarding
// --------------------------------------------------------------------

module ids_tile_jacc (
  input  logic             clk,
  input  logic             rst_n,

  // Accumulate request
  input  logic             add_valid,
  input  logic             add_jside,
  input  logic [6:0]       add_entry,
  input  logic             add_half,
  input  logic [2:0][31:0] add_value,

  // Gather read and entry clear
  input  logic             fetch_valid,
  input  logic [6:0]       fetch_entry,
  input  logic             clear_valid,
  input  logic [6:0]       clear_entry,

  // Field banks x, y and z
  output logic             bank_read,
  output logic [6:0]       bank_raddr,
  input  logic [2:0][63:0] bank_rdata,
  output logic             bank_write,
  output logic [6:0]       bank_waddr,
  output logic [2:0][63:0] bank_wdata,
  output logic [63:0]      bank_wmask,

  output logic             jacc_saturate
);

  // --------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------

  logic             pending_valid;
  logic             pending_jside;
  logic [6:0]       pending_entry;
  logic             pending_half;
  logic [2:0][31:0] pending_value;
  logic             write_hit;
  logic [2:0]       select_low;
  logic [2:0]       select_high;
  logic [2:0]       select_written;
  logic [2:0][31:0] written;

  assign bank_read  = rst_n & (add_valid | fetch_valid);
  assign bank_raddr = add_valid ? add_entry : fetch_entry;

  always_ff @(posedge clk)
    if (!rst_n)
      pending_valid <= 1'b0;
    else
      pending_valid <= add_valid;

  // The bank returns the old word when the write in flight hits the same
  // entry, so the forward is decided here and taken from the write data.
  // The one-hot selects are kept once for each bank to keep their fanout
  // off the accumulate loop.
  assign write_hit = pending_valid & (pending_entry == add_entry) & (pending_half == add_half);

  always_ff @(posedge clk)
    if (add_valid) begin
      pending_jside   <= add_jside;
      pending_entry   <= add_entry;
      pending_half    <= add_half;
      pending_value   <= add_value;
      select_low      <= {3{~write_hit & ~add_half}};
      select_high     <= {3{~write_hit &  add_half}};
      select_written  <= {3{write_hit}};
    end

  // --------------------------------------------------------------------
  // Add and write
  // --------------------------------------------------------------------

  logic [2:0][31:0] sum;
  logic [2:0]       saturated;

  always_comb
    for (int c = 0; c < 3; c++) begin
      logic [31:0]        old;
      logic signed [32:0] total;
      old   = ({32{select_low[c]}}     & bank_rdata[c][31:0])
            | ({32{select_high[c]}}    & bank_rdata[c][63:32])
            | ({32{select_written[c]}} & written[c]);
      total = $signed(old) + $signed(pending_value[c]);
      saturated[c] = total[32] != total[31];
      if (saturated[c])
        sum[c] = total[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
      else
        sum[c] = total[31:0];
    end

  always_ff @(posedge clk)
    if (pending_valid)
      written <= sum;

  // Entry clears write zero to both halves
  assign bank_write = rst_n & (pending_valid | clear_valid);
  assign bank_waddr = clear_valid ? clear_entry : pending_entry;
  assign bank_wmask = clear_valid  ? {64{1'b1}} :
                      pending_half ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};

  always_comb
    for (int c = 0; c < 3; c++)
      bank_wdata[c] = clear_valid ? 64'h0 : {sum[c], sum[c]};

  // Left without a load in this revision. A metal-only change sets the
  // tile's overflow flag from it.
  assign jacc_saturate = pending_valid & pending_jside & (|saturated);

  // --------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------

`ifndef SYNTHESIS

  // The reset chain's last flops power up at random, so the checks wait
  // until the reset has been low for six cycles in a row, which a random
  // start alone cannot give. Both flags have initial values, since a
  // simulator may otherwise start them at random too.
  bit [2:0] reset_low  = 3'd0;
  bit       reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst_n !== 1'b0)
      reset_low <= 3'd0;
    else if (reset_low != 3'd6)
      reset_low <= reset_low + 3'd1;

  always_ff @(posedge clk)
    if (reset_low == 3'd6)
      reset_seen <= 1'b1;

  read_port_shared : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(add_valid && fetch_valid)
  ) else $error("bank read by an accumulate and a gather in one cycle");

  write_port_shared : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(pending_valid && clear_valid)
  ) else $error("bank write by an accumulate and a clear in one cycle");

`endif

endmodule

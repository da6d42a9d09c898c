// --------------------------------------------------------------------
// ids_update_mix.sv
// Atom load, field reduction, mix and broadcast
// --------------------------------------------------------------------

module ids_update_mix (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Phase
  input  logic         load_phase,
  input  logic         gather_phase,
  input  logic         gather_start,
  output logic         done,

  // Atom load
  input  logic         atom_valid,
  output logic         atom_ready,
  input  logic [151:0] atom_data,

  // Dipole broadcast
  output logic         bcast_valid,
  output logic [7:0]   bcast_atom,
  output logic [62:0]  bcast_nu,

  // Field gather
  output logic         gather_valid,
  output logic [7:0]   gather_atom,
  input  logic [95:0]  gather_field0,
  input  logic [95:0]  gather_field1,
  input  logic [95:0]  gather_field2,
  input  logic [95:0]  gather_field3,

  // Output scaling
  input  logic         scale_phase,
  input  logic         scale_active,
  input  logic [31:0]  alpha_rdata,
  output logic [161:0] scale_product,

  // Convergence
  input  logic [55:0]  tolerance,
  output logic [55:0]  convergence,
  output logic         converged,

  // Dipole memory
  output logic         nu_read,
  output logic         nu_write,
  output logic [7:0]   nu_addr,
  output logic [63:0]  nu_wdata,
  input  logic [63:0]  nu_rdata,

  // Permanent field memory
  output logic         permanent_read,
  output logic         permanent_write,
  output logic [7:0]   permanent_addr,
  output logic [127:0] permanent_wdata,
  input  logic [127:0] permanent_rdata,

  // Polarizability memory
  output logic         alpha_write,
  output logic [7:0]   alpha_addr,
  output logic [31:0]  alpha_wdata,

  // Summed field memory
  output logic         summed_write,
  output logic         summed_write_next,
  output logic [7:0]   summed_addr,
  output logic [127:0] summed_wdata
);

  // ------------------------------------------------------------------
  // Load handshake
  // ------------------------------------------------------------------

  logic       ready_q;
  logic       load_accept;
  logic [8:0] load_count;
  logic [8:0] load_count_next;
  logic       load_valid;
  logic       load_last;

  assign atom_ready  = ready_q;
  assign load_accept = atom_valid & ready_q;

  always_comb begin
    if (!load_phase)
      load_count_next = 9'd0;
    else
      load_count_next = load_count + {8'd0, load_accept};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      load_count <= 9'd0;
      load_valid <= 1'b0;
      load_last  <= 1'b0;
    end else begin
      ready_q    <= load_phase & ~load_count_next[8];
      load_count <= load_count_next;
      load_valid <= load_accept;
      load_last  <= load_accept & (load_count == 9'd255);
    end
  end

  // ------------------------------------------------------------------
  // Gather walk
  // ------------------------------------------------------------------

  logic        walk_active;
  logic        walk_slot;
  logic [7:0]  walk_atom;
  logic [15:1] walk_stage;
  logic        walk_read;
  logic [7:0]  read_atom;
  logic [7:0]  mix_atom;
  logic [7:0]  summed_atom;
  logic        walk_final;
  logic [15:0] stage;

  // stage[k] is set k cycles after an atom's gather read. An atom takes
  // these steps, and the even and odd steps of the two cycles an atom
  // never share a memory port or a multiplier.
  //
  //   3   tile fields arrive
  //   4   dipole and permanent field read
  //   6   residual, mix operands loaded
  //   9   product, quotient
  //   10  rounding, change
  //   11  broadcast and dipole write, square operands loaded
  //   14  squares, summed field lane 3
  //   15  summed field write, convergence sum
  assign stage = {walk_stage, gather_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active  <= 1'b0;
      walk_slot    <= 1'b0;
      walk_atom    <= 8'd0;
      gather_valid <= 1'b0;
      walk_stage   <= '0;
      walk_read    <= 1'b0;
      summed_write <= 1'b0;
      walk_final   <= 1'b0;
    end else begin
      if (gather_start) begin
        walk_active <= 1'b1;
        walk_slot   <= 1'b0;
        walk_atom   <= 8'd0;
      end else if (walk_active) begin
        walk_slot <= ~walk_slot;
        if (walk_slot) begin
          walk_atom <= walk_atom + 8'd1;
          if (walk_atom == 8'd255)
            walk_active <= 1'b0;
        end
      end

      gather_valid <= walk_active & ~walk_slot;
      walk_stage   <= stage[14:0];
      walk_read    <= stage[3];
      summed_write <= stage[14];
      walk_final   <= summed_write & (summed_atom == 8'd255);
    end
  end

  always_ff @(posedge clk) begin
    gather_atom <= walk_atom;
  end

  // Access counters
  always_ff @(posedge clk) begin
    if (!rst_n || gather_start) begin
      read_atom   <= 8'd0;
      mix_atom    <= 8'd0;
      summed_atom <= 8'd0;
    end else begin
      if (walk_read)
        read_atom <= read_atom + 8'd1;
      if (stage[9])
        mix_atom <= mix_atom + 8'd1;
      if (summed_write)
        summed_atom <= summed_atom + 8'd1;
    end
  end

  // ------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------

  logic mix_enable;
  logic mix_clk;
  logic round_valid;

  assign mix_enable = load_phase
                    | gather_phase
                    | ready_q
                    | load_valid
                    | round_valid
                    | walk_active
                    | (|stage)
                    | walk_final
                    | ~rst_n;

  ids_clock_gate u_mix_gate (
    .clk         (clk),
    .enable      (mix_enable),
    .test_enable (scan_en),
    .gclk        (mix_clk)
  );

  // The multipliers also scale the output dipoles, so their clock runs
  // in the output phase as well.
  logic product_enable;
  logic product_clk;

  assign product_enable = mix_enable | scale_phase | scale_active;

  ids_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  // ------------------------------------------------------------------
  // Load record
  // ------------------------------------------------------------------

  logic [151:0] load_record;
  logic [7:0]   load_index;
  logic [31:0]  load_field [3];
  logic [31:0]  load_alpha;
  logic [15:0]  load_weight;

  always_ff @(posedge mix_clk) begin
    load_record <= atom_data;
  end

  assign load_index    = load_record[7:0];
  assign load_field[0] = load_record[39:8];
  assign load_field[1] = load_record[71:40];
  assign load_field[2] = load_record[103:72];
  assign load_alpha    = load_record[135:104];
  assign load_weight   = load_record[151:136];

  // ------------------------------------------------------------------
  // Field inputs
  // ------------------------------------------------------------------

  logic [95:0] tile_field [4];

  always_ff @(posedge mix_clk) begin
    tile_field[0] <= gather_field0;
    tile_field[1] <= gather_field1;
    tile_field[2] <= gather_field2;
    tile_field[3] <= gather_field3;
  end

  // ------------------------------------------------------------------
  // Weight
  // ------------------------------------------------------------------

  logic [15:0] weight_q;

  always_ff @(posedge mix_clk) begin
    if (stage[5])
      weight_q <= permanent_rdata[111:96];
  end

  // ------------------------------------------------------------------
  // Component datapath
  // ------------------------------------------------------------------

  logic [41:0] square [3];

  for (genvar c = 0; c < 3; c++) begin : g_component

    logic signed [31:0] field0;
    logic signed [31:0] field1;
    logic signed [31:0] field2;
    logic signed [31:0] field3;
    logic signed [32:0] sum_low;
    logic signed [32:0] sum_high;
    logic signed [33:0] sum_all;
    logic signed [31:0] reduced;
    logic signed [31:0] summed_0;
    logic signed [31:0] summed_1;
    logic signed [31:0] summed_2;
    logic signed [31:0] summed_3;
    logic signed [31:0] permanent_q;
    logic signed [20:0] nu_0;
    logic signed [20:0] nu_1;
    logic signed [20:0] nu_2;
    logic signed [33:0] residual;
    logic signed [33:0] wide_q;
    logic signed [21:0] narrow_q;
    logic signed [55:0] product;
    logic signed [27:0] mix_quotient;
    logic signed [27:0] load_quotient;
    logic        [27:0] round_quotient;
    logic               round_guard;
    logic               round_sticky;
    logic               round_sign;
    logic        [20:0] rounded;
    logic        [20:0] rounded_q;
    logic signed [31:0] summed_4;
    logic signed [21:0] difference_q;

    // Four-way reduction
    assign field0 = tile_field[0][32*c +: 32];
    assign field1 = tile_field[1][32*c +: 32];
    assign field2 = tile_field[2][32*c +: 32];
    assign field3 = tile_field[3][32*c +: 32];

    always_ff @(posedge mix_clk) begin
      sum_low  <= {field0[31], field0} + {field1[31], field1};
      sum_high <= {field2[31], field2} + {field3[31], field3};
    end

    assign sum_all = {sum_low[32], sum_low} + {sum_high[32], sum_high};

    always_comb begin
      if (sum_all[33:31] == 3'b000 || sum_all[33:31] == 3'b111)
        reduced = sum_all[31:0];
      else if (sum_all[33])
        reduced = 32'h8000_0000;
      else
        reduced = 32'h7FFF_FFFF;
    end

    // Operands of the mix
    always_ff @(posedge mix_clk) begin
      if (stage[5]) begin
        summed_0    <= reduced;
        permanent_q <= permanent_rdata[32*c +: 32];
        nu_0        <= nu_rdata[21*c +: 21];
      end
    end

    // Delay to the later stages, one step an atom
    always_ff @(posedge mix_clk) begin
      if (stage[7]) begin
        summed_1 <= summed_0;
        nu_1     <= nu_0;
      end
      if (stage[9]) begin
        summed_2 <= summed_1;
        nu_2     <= nu_1;
      end
      if (stage[11])
        summed_3 <= summed_2;
    end

    // Residual
    assign residual = {{2{permanent_q[31]}}, permanent_q}
                    + {{2{summed_0[31]}}, summed_0}
                    - {{5{nu_0[20]}}, nu_0, 8'd0};

    // The multiplier serves the mix and the squared change in alternate
    // cycles of the walk, and the output scaling in the output phase.
    always_ff @(posedge product_clk) begin
      if (scale_phase) begin
        wide_q   <= {2'b00, alpha_rdata};
        narrow_q <= {nu_rdata[21*c + 20], nu_rdata[21*c +: 21]};
      end else if (stage[11]) begin
        wide_q   <= {{12{difference_q[21]}}, difference_q};
        narrow_q <= difference_q;
      end else begin
        wide_q   <= residual;
        narrow_q <= {6'd0, weight_q};
      end
    end

    ids_mult #(
      .A_BITS (22),
      .B_BITS (34)
    ) u_mult (
      .clk (product_clk),
      .a   (narrow_q),
      .b   (wide_q),
      .p   (product)
    );

    assign scale_product[54*c +: 54] = product[53:0];

    // New dipole before rounding
    assign mix_quotient  = {{7{nu_1[20]}}, nu_1} + product[50:23];
    assign load_quotient = {{4{load_field[c][31]}}, load_field[c][31:8]};

    always_ff @(posedge mix_clk) begin
      if (load_valid) begin
        round_quotient <= load_quotient;
        round_guard    <= load_field[c][7];
        round_sticky   <= |load_field[c][6:0];
        round_sign     <= load_field[c][31];
      end else begin
        round_quotient <= mix_quotient;
        round_guard    <= product[22];
        round_sticky   <= |product[21:0];
        round_sign     <= mix_quotient[27];
      end
    end

    // Rounding
    ids_round #(
      .QUOTIENT_BITS (28)
    ) u_round (
      .quotient (round_quotient),
      .guard    (round_guard),
      .sticky   (round_sticky),
      .sign     (round_sign),
      .result   (rounded)
    );

    always_ff @(posedge mix_clk) begin
      rounded_q    <= rounded;
      difference_q <= {rounded[20], rounded} - {nu_2[20], nu_2};
    end

    assign bcast_nu[21*c +: 21] = rounded_q;

    // A change is below 2^21 in magnitude, so its square needs 42 bits.
    assign square[c] = product[41:0];

    always_ff @(posedge mix_clk) begin
      if (stage[13])
        summed_4 <= summed_3;
    end

    assign summed_wdata[32*c +: 32] = summed_4;

  end

  // ------------------------------------------------------------------
  // Broadcast
  // ------------------------------------------------------------------

  logic       round_last;
  logic [7:0] round_atom;
  logic       bcast_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      round_last  <= 1'b0;
      bcast_valid <= 1'b0;
      bcast_last  <= 1'b0;
    end else begin
      round_valid <= load_valid | stage[9];
      round_last  <= load_valid & load_last;
      bcast_valid <= round_valid;
      bcast_last  <= round_valid & round_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid)
      round_atom <= load_index;
    else
      round_atom <= mix_atom;
    bcast_atom <= round_atom;
  end

  // ------------------------------------------------------------------
  // Convergence
  // ------------------------------------------------------------------

  logic [43:0] change;
  logic [43:0] change_q;
  logic [31:0] lane_change;
  logic [55:0] conv_sum;

  assign change = {2'b00, square[0]} + {2'b00, square[1]} + {2'b00, square[2]};

  always_ff @(posedge mix_clk) begin
    change_q <= change;
    if (stage[14]) begin
      if (|change[43:32])
        lane_change <= 32'hFFFF_FFFF;
      else
        lane_change <= change[31:0];
    end
  end

  assign summed_wdata[127:96] = lane_change;

  always_ff @(posedge mix_clk) begin
    if (gather_start)
      conv_sum <= 56'd0;
    else if (stage[15])
      conv_sum <= conv_sum + {12'd0, change_q};
  end

  always_ff @(posedge mix_clk) begin
    if (!rst_n) begin
      convergence <= 56'd0;
      converged   <= 1'b0;
    end else if (walk_final) begin
      convergence <= conv_sum;
      converged   <= (conv_sum <= tolerance);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      done <= 1'b0;
    else
      done <= (bcast_valid & bcast_last) | walk_final;
  end

  // ------------------------------------------------------------------
  // Memory ports
  // ------------------------------------------------------------------

  assign nu_read  = walk_read;
  assign nu_write = bcast_valid;
  assign nu_addr  = bcast_valid ? bcast_atom : read_atom;
  assign nu_wdata = {1'b0, bcast_nu};

  assign permanent_read  = walk_read;
  assign permanent_write = load_valid;
  assign permanent_addr  = load_valid ? load_index : read_atom;
  assign permanent_wdata = {16'd0, load_weight, load_field[2], load_field[1], load_field[0]};

  assign alpha_write = load_valid;
  assign alpha_addr  = load_index;
  assign alpha_wdata = load_alpha;

  assign summed_write_next = stage[14];
  assign summed_addr       = summed_atom;

endmodule

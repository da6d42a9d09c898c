// --------------------------------------------------------------------
// ids_tile_engine.sv
// Pair field engine on the gated clock
// --------------------------------------------------------------------

module ids_tile_engine
  import ids_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Pair register
  input  logic                  pair_loaded,
  input  logic                  pair_end,
  input  logic [PAIR_BITS-1:0]  pair_record,
  input  logic                  nu_i_fetch,

  // Dipole copy
  output logic                  dipole_read,
  output logic [ATOM_BITS-1:0]  dipole_atom,
  input  logic [63:0]           dipole_rdata,

  // Kernel tables
  output logic                  table_read,
  output logic [5:0]            table_knot,
  input  logic [27:0]           g3_entry,
  input  logic [27:0]           g5_entry,

  // Field bank accumulate
  output logic                  add_valid,
  output logic                  add_jside,
  output logic [6:0]            add_entry,
  output logic                  add_half,
  output logic [2:0][31:0]      add_value,

  // Status
  output logic                  busy,
  output logic                  isum_held
);

  // --------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------

  // Stage 0 is the pair register. A product issued at stage s is held
  // from stage s + HOLD.
  localparam int INTERVAL      = PAIR_INTERVAL;
  localparam int HOLD          = 4;
  localparam int DOT_START     = 3;
  localparam int DOT_UNITS     = (9 + INTERVAL - 1) / INTERVAL;
  localparam int U2_SUM        = DOT_START + HOLD + 2 / DOT_UNITS;
  localparam int PI_SUM        = DOT_START + HOLD + 5 / DOT_UNITS;
  localparam int PJ_SUM        = DOT_START + HOLD + 8 / DOT_UNITS;
  localparam int TABLE_READ    = U2_SUM + 1;
  localparam int KERNEL_START  = TABLE_READ + 1;
  localparam int SCALE_START   = KERNEL_START + HOLD + 1;
  localparam int SCALE_UNITS   = (8 + INTERVAL - 1) / INTERVAL;
  localparam int S_SUM         = SCALE_START + HOLD + 1 / SCALE_UNITS;
  localparam int FIELD_START   = S_SUM + 1;
  localparam int FIELD_UNITS   = (6 + INTERVAL - 1) / INTERVAL;
  localparam int FIELD_SLOTS   = (6 + FIELD_UNITS - 1) / FIELD_UNITS;
  localparam int FIELD_SUM     = FIELD_START + FIELD_SLOTS + HOLD - 1;
  localparam int FLUSH         = FIELD_SUM - 1;
  localparam int ISUM_ADD      = FIELD_SUM + 1;
  localparam int STAGES        = ISUM_ADD + 1;

  // Cycles from the port handshake to the issue of the j-side write
  localparam int WRITE_LATENCY     = FIELD_SUM + 2;
  localparam int MAX_WRITE_LATENCY = 48;

  // --------------------------------------------------------------------
  // Arithmetic helpers
  // --------------------------------------------------------------------

  function automatic logic [23:0] clamp24(input logic signed [47:0] value);
    if (value > 48'sd8388607)
      return 24'h7F_FFFF;
    if (value < -48'sd8388608)
      return 24'h80_0000;
    return value[23:0];
  endfunction

  function automatic logic [31:0] clamp32(input logic signed [47:0] value);
    if (value > 48'sd2147483647)
      return 32'h7FFF_FFFF;
    if (value < -48'sd2147483648)
      return 32'h8000_0000;
    return value[31:0];
  endfunction

  function automatic logic [20:0] kernel(input logic [15:0] value, input logic [24:0] step_product);
    logic signed [19:0] base;
    logic signed [16:0] step;
    logic signed [20:0] sum;
    base = {value, 4'b0000};
    step = step_product[24:8];
    sum  = base + step;
    return sum;
  endfunction

  // --------------------------------------------------------------------
  // Stage valid pipeline
  // --------------------------------------------------------------------

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:1] stage_shift;

  always_ff @(posedge clk)
    if (!rst_n)
      stage_shift <= '0;
    else
      stage_shift <= stage_valid[STAGES-2:0];

  assign stage_valid = {stage_shift, pair_loaded};
  assign busy        = |stage_shift;

  // --------------------------------------------------------------------
  // Dipole reads
  // --------------------------------------------------------------------

  // nu_i at stage 0 when the tile has no copy of it, nu_j at stage 1
  logic        nu_i_fetched;
  logic [62:0] nu_i_hold;
  logic [62:0] nu_j_hold;

  assign dipole_read = nu_i_fetch | (stage_valid[1] & ~pair_end);
  assign dipole_atom = stage_valid[1] ? pair_record[15:8] : pair_record[7:0];

  always_ff @(posedge clk)
    if (!rst_n)
      nu_i_fetched <= 1'b0;
    else
      nu_i_fetched <= nu_i_fetch;

  always_ff @(posedge clk) begin
    if (nu_i_fetched)
      nu_i_hold <= dipole_rdata[62:0];
    if (stage_valid[2])
      nu_j_hold <= dipole_rdata[62:0];
  end

  // --------------------------------------------------------------------
  // Squares and dot products
  // --------------------------------------------------------------------

  logic [59:0] v_dot;
  logic [62:0] nu_i_dot;

  ids_tile_relay #(.WIDTH(60), .FROM(0), .TO(DOT_START - 1), .STAGES(STAGES)) u_v_dot (
    .clk (clk), .stage_valid (stage_valid), .d (pair_record[75:16]), .q (v_dot)
  );

  ids_tile_relay #(.WIDTH(63), .FROM(2), .TO(DOT_START - 1), .STAGES(STAGES)) u_nu_i_dot (
    .clk (clk), .stage_valid (stage_valid), .d (nu_i_hold), .q (nu_i_dot)
  );

  logic [8:0][19:0] dot_a;
  logic [8:0][20:0] dot_b;
  logic [8:0][40:0] dot_p;

  always_comb
    for (int c = 0; c < 3; c++) begin
      dot_a[c]     = v_dot[20*c +: 20];
      dot_b[c]     = {v_dot[20*c + 19], v_dot[20*c +: 20]};
      dot_a[3 + c] = v_dot[20*c +: 20];
      dot_b[3 + c] = nu_i_dot[21*c +: 21];
      dot_a[6 + c] = v_dot[20*c +: 20];
      dot_b[6 + c] = nu_j_hold[21*c +: 21];
    end

  ids_tile_multiply #(
    .OPERATIONS (9),
    .A_BITS     (20),
    .B_BITS     (21),
    .START      (DOT_START),
    .STAGES     (STAGES)
  ) u_dot (
    .clk         (clk),
    .stage_valid (stage_valid),
    .a           (dot_a),
    .b           (dot_b),
    .p           (dot_p)
  );

  // u2 and table address
  logic [39:0] u2;
  logic        u2_in_range;
  logic [5:0]  u2_knot;
  logic [11:0] u2_fraction;

  assign u2 = dot_p[0][39:0] + dot_p[1][39:0] + dot_p[2][39:0];

  always_ff @(posedge clk)
    if (stage_valid[U2_SUM]) begin
      u2_in_range <= u2[39:35] == '0;
      u2_knot     <= u2[34:29];
      u2_fraction <= u2[28:17];
    end

  // Projections onto v
  logic signed [42:0] p_i;
  logic signed [42:0] p_j;
  logic [23:0]        a_i;
  logic [23:0]        a_j;

  assign p_i = $signed(dot_p[3]) + $signed(dot_p[4]) + $signed(dot_p[5]);
  assign p_j = $signed(dot_p[6]) + $signed(dot_p[7]) + $signed(dot_p[8]);

  always_ff @(posedge clk) begin
    if (stage_valid[PI_SUM])
      a_i <= clamp24($signed(p_i[42:14]));
    if (stage_valid[PJ_SUM])
      a_j <= clamp24($signed(p_j[42:14]));
  end

  // --------------------------------------------------------------------
  // Kernel interpolation
  // --------------------------------------------------------------------

  assign table_read = stage_valid[TABLE_READ] & u2_in_range;
  assign table_knot = u2_knot;

  // Beyond the tables both kernels are zero. The slopes go from the read
  // data straight into the multiplier operand registers.
  logic [11:0] g3_slope;
  logic [11:0] g5_slope;
  logic [15:0] g3_value;
  logic [15:0] g5_value;

  assign g3_slope = u2_in_range ? g3_entry[11:0] : '0;
  assign g5_slope = u2_in_range ? g5_entry[11:0] : '0;

  always_ff @(posedge clk)
    if (stage_valid[TABLE_READ + 1]) begin
      g3_value <= u2_in_range ? g3_entry[27:12] : '0;
      g5_value <= u2_in_range ? g5_entry[27:12] : '0;
    end

  logic [24:0] g3_step;
  logic [24:0] g5_step;

  ids_tile_multiply #(
    .OPERATIONS (1),
    .A_BITS     (12),
    .B_BITS     (13),
    .START      (KERNEL_START),
    .STAGES     (STAGES)
  ) u_g3_step (
    .clk         (clk),
    .stage_valid (stage_valid),
    .a           (g3_slope),
    .b           ({1'b0, u2_fraction}),
    .p           (g3_step)
  );

  ids_tile_multiply #(
    .OPERATIONS (1),
    .A_BITS     (12),
    .B_BITS     (13),
    .START      (KERNEL_START),
    .STAGES     (STAGES)
  ) u_g5_step (
    .clk         (clk),
    .stage_valid (stage_valid),
    .a           (g5_slope),
    .b           ({1'b0, u2_fraction}),
    .p           (g5_step)
  );

  logic signed [20:0] g3;
  logic signed [20:0] g5;
  logic signed [22:0] g5_wide;
  logic signed [22:0] g5_triple;

  assign g3        = kernel(g3_value, g3_step);
  assign g5        = kernel(g5_value, g5_step);
  assign g5_wide   = g5;
  assign g5_triple = g5_wide + (g5_wide <<< 1);

  // --------------------------------------------------------------------
  // Scalings and g3 terms
  // --------------------------------------------------------------------

  logic [22:0] g5_triple_scale;
  logic [20:0] g3_scale;
  logic [23:0] a_i_scale;
  logic [23:0] a_j_scale;
  logic [62:0] nu_i_scale;
  logic [62:0] nu_j_scale;

  ids_tile_relay #(.WIDTH(23), .FROM(SCALE_START - 1), .TO(SCALE_START - 1), .STAGES(STAGES)) u_g5_scale (
    .clk (clk), .stage_valid (stage_valid), .d (g5_triple), .q (g5_triple_scale)
  );

  ids_tile_relay #(.WIDTH(21), .FROM(SCALE_START - 1), .TO(SCALE_START - 1), .STAGES(STAGES)) u_g3_scale (
    .clk (clk), .stage_valid (stage_valid), .d (g3), .q (g3_scale)
  );

  ids_tile_relay #(.WIDTH(24), .FROM(PI_SUM + 1), .TO(SCALE_START - 1), .STAGES(STAGES)) u_a_i_scale (
    .clk (clk), .stage_valid (stage_valid), .d (a_i), .q (a_i_scale)
  );

  ids_tile_relay #(.WIDTH(24), .FROM(PJ_SUM + 1), .TO(SCALE_START - 1), .STAGES(STAGES)) u_a_j_scale (
    .clk (clk), .stage_valid (stage_valid), .d (a_j), .q (a_j_scale)
  );

  ids_tile_relay #(.WIDTH(63), .FROM(DOT_START), .TO(SCALE_START - 1), .STAGES(STAGES)) u_nu_i_scale (
    .clk (clk), .stage_valid (stage_valid), .d (nu_i_dot), .q (nu_i_scale)
  );

  ids_tile_relay #(.WIDTH(63), .FROM(DOT_START), .TO(SCALE_START - 1), .STAGES(STAGES)) u_nu_j_scale (
    .clk (clk), .stage_valid (stage_valid), .d (nu_j_hold), .q (nu_j_scale)
  );

  logic [7:0][23:0] scale_a;
  logic [7:0][22:0] scale_b;
  logic [7:0][46:0] scale_p;

  always_comb begin
    scale_a[0] = a_j_scale;
    scale_b[0] = g5_triple_scale;
    scale_a[1] = a_i_scale;
    scale_b[1] = g5_triple_scale;
    for (int c = 0; c < 3; c++) begin
      scale_a[2 + c] = {{3{nu_j_scale[21*c + 20]}}, nu_j_scale[21*c +: 21]};
      scale_b[2 + c] = {{2{g3_scale[20]}}, g3_scale};
      scale_a[5 + c] = {{3{nu_i_scale[21*c + 20]}}, nu_i_scale[21*c +: 21]};
      scale_b[5 + c] = {{2{g3_scale[20]}}, g3_scale};
    end
  end

  ids_tile_multiply #(
    .OPERATIONS (8),
    .A_BITS     (24),
    .B_BITS     (23),
    .START      (SCALE_START),
    .STAGES     (STAGES)
  ) u_scale (
    .clk         (clk),
    .stage_valid (stage_valid),
    .a           (scale_a),
    .b           (scale_b),
    .p           (scale_p)
  );

  logic [23:0] s_j;
  logic [23:0] s_i;

  assign s_j = clamp24($signed(scale_p[0][46:20]));
  assign s_i = clamp24($signed(scale_p[1][46:20]));

  // g3 terms wait for the field products
  logic [5:0][29:0] g3_term;

  for (genvar op = 2; op < 8; op++) begin : g_g3_term
    ids_tile_relay #(
      .WIDTH  (30),
      .FROM   (SCALE_START + HOLD + op / SCALE_UNITS),
      .TO     (FIELD_SUM - 1),
      .STAGES (STAGES)
    ) u_term (
      .clk (clk), .stage_valid (stage_valid), .d (scale_p[op][41:12]), .q (g3_term[op - 2])
    );
  end

  // --------------------------------------------------------------------
  // Field terms
  // --------------------------------------------------------------------

  logic [23:0] s_j_field;
  logic [23:0] s_i_field;
  logic [59:0] v_field;

  ids_tile_relay #(.WIDTH(24), .FROM(S_SUM), .TO(S_SUM), .STAGES(STAGES)) u_s_j_field (
    .clk (clk), .stage_valid (stage_valid), .d (s_j), .q (s_j_field)
  );

  ids_tile_relay #(.WIDTH(24), .FROM(S_SUM), .TO(S_SUM), .STAGES(STAGES)) u_s_i_field (
    .clk (clk), .stage_valid (stage_valid), .d (s_i), .q (s_i_field)
  );

  ids_tile_relay #(.WIDTH(60), .FROM(DOT_START), .TO(FIELD_START - 1), .STAGES(STAGES)) u_v_field (
    .clk (clk), .stage_valid (stage_valid), .d (v_dot), .q (v_field)
  );

  logic [5:0][23:0] field_a;
  logic [5:0][19:0] field_b;
  logic [5:0][43:0] field_p;

  always_comb
    for (int c = 0; c < 3; c++) begin
      field_a[c]     = s_j_field;
      field_b[c]     = v_field[20*c +: 20];
      field_a[3 + c] = s_i_field;
      field_b[3 + c] = v_field[20*c +: 20];
    end

  ids_tile_multiply #(
    .OPERATIONS (6),
    .A_BITS     (24),
    .B_BITS     (20),
    .START      (FIELD_START),
    .STAGES     (STAGES)
  ) u_field (
    .clk         (clk),
    .stage_valid (stage_valid),
    .a           (field_a),
    .b           (field_b),
    .p           (field_p)
  );

  // e_i is the field of nu_j at i, e_j that of nu_i at j
  logic [2:0][31:0] e_i;
  logic [2:0][31:0] e_j;

  always_comb
    for (int c = 0; c < 3; c++) begin
      logic signed [47:0] scaled_i;
      logic signed [47:0] scaled_j;
      logic signed [47:0] direct_i;
      logic signed [47:0] direct_j;
      scaled_i = $signed(field_p[c][43:6]);
      scaled_j = $signed(field_p[3 + c][43:6]);
      direct_i = $signed(g3_term[c]);
      direct_j = $signed(g3_term[3 + c]);
      e_i[c]   = clamp32(scaled_i - direct_i);
      e_j[c]   = clamp32(scaled_j - direct_j);
    end

  // --------------------------------------------------------------------
  // i-sum and bank requests
  // --------------------------------------------------------------------

  logic                 context_end;
  logic [ATOM_BITS-1:0] context_i;
  logic [ATOM_BITS-1:0] context_j;

  ids_tile_relay #(.WIDTH(17), .FROM(0), .TO(FLUSH - 1), .STAGES(STAGES)) u_context (
    .clk         (clk),
    .stage_valid (stage_valid),
    .d           ({pair_end, pair_record[15:8], pair_record[7:0]}),
    .q           ({context_end, context_j, context_i})
  );

  logic                 current_valid;
  logic [ATOM_BITS-1:0] current_atom;
  logic                 isum_restart;
  logic                 flush;
  logic [2:0][31:0]     isum;
  logic [2:0][31:0]     e_i_held;

  assign flush     = current_valid & (context_end | (context_i != current_atom));
  assign isum_held = current_valid;

  always_ff @(posedge clk)
    if (!rst_n)
      current_valid <= 1'b0;
    else if (stage_valid[FLUSH])
      current_valid <= ~context_end;

  always_ff @(posedge clk)
    if (stage_valid[FLUSH]) begin
      current_atom <= context_i;
      isum_restart <= ~current_valid | (context_i != current_atom);
    end

  always_ff @(posedge clk)
    if (stage_valid[FIELD_SUM])
      e_i_held <= e_i;

  always_ff @(posedge clk)
    if (stage_valid[ISUM_ADD] && !context_end)
      for (int c = 0; c < 3; c++)
        isum[c] <= isum_restart ? e_i_held[c] : clamp32($signed(isum[c]) + $signed(e_i_held[c]));

  // Flush of the previous i, then the j-side add one cycle later
  assign add_valid = (stage_valid[FLUSH] & flush) | (stage_valid[FIELD_SUM] & ~context_end);
  assign add_jside = stage_valid[FIELD_SUM];
  assign add_entry = stage_valid[FIELD_SUM] ? context_j[7:1] : current_atom[7:1];
  assign add_half  = stage_valid[FIELD_SUM] ? context_j[0]   : current_atom[0];
  assign add_value = stage_valid[FIELD_SUM] ? e_j            : isum;

  // --------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------

  if (WRITE_LATENCY > MAX_WRITE_LATENCY) begin : g_latency_bound
    $error("pair write latency %0d exceeds %0d cycles", WRITE_LATENCY, MAX_WRITE_LATENCY);
  end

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

  // Every j-side write belongs to the real pair that entered exactly
  // FIELD_SUM cycles before, so its latency is WRITE_LATENCY.
  pair_write_latency : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    add_valid && add_jside |-> $past(pair_loaded && !pair_end, FIELD_SUM)
  ) else $error("j-side write without a pair %0d cycles before", FIELD_SUM);

`endif

endmodule

// --------------------------------------------------------------------
// ids_slice_tb.sv
// Self-checking testbench of the slice
// --------------------------------------------------------------------

`timescale 1ns / 1ps

module ids_slice_tb;

  import ids_pkg::*;
  import ids_tb_pkg::*;

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_OFFSET_NS = 3.7;

  real  period_ns = 1.0;
  logic clk       = 1'b0;
  logic ring_clk  = 1'b0;
  logic rst_n     = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock starts off the core clock's grid
  initial begin
    #(RING_OFFSET_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------

  logic                    ring_rst_n;
  logic                    ring_in_valid;
  logic [RING_BITS-1:0]    ring_in_data;
  logic                    ring_out_valid;
  logic [RING_BITS-1:0]    ring_out_data;
  logic [CHAINS_SLICE-1:0] scan_out;
  logic                    pair_phase;
  logic                    pair_valid;
  logic                    pair_ready;
  logic [BEAT_BITS-1:0]    pair_data;
  logic                    atom_valid;
  logic                    atom_ready;
  logic [ATOM_REC-1:0]     atom_data;
  logic                    dipole_valid;
  logic                    dipole_ready;
  logic [DIPOLE_REC-1:0]   dipole_data;

  ids_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ({CHAINS_SLICE{1'b0}}),
    .scan_out       (scan_out),
    .pair_phase     (pair_phase),
    .pair_valid     (pair_valid),
    .pair_ready     (pair_ready),
    .pair_data      (pair_data),
    .atom_valid     (atom_valid),
    .atom_ready     (atom_ready),
    .atom_data      (atom_data),
    .dipole_valid   (dipole_valid),
    .dipole_ready   (dipole_ready),
    .dipole_data    (dipole_data)
  );

  // ------------------------------------------------------------------
  // Host, neighbor block and ring
  // ------------------------------------------------------------------

  ids_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  ids_tb_neighbor u_neighbor (
    .clk        (clk),
    .pair_phase (pair_phase),
    .pair_ready (pair_ready),
    .pair_valid (pair_valid),
    .pair_data  (pair_data)
  );

  ids_tb_atoms u_atoms (
    .clk        (clk),
    .atom_ready (atom_ready),
    .atom_valid (atom_valid),
    .atom_data  (atom_data)
  );

  ids_tb_dipoles u_dipoles (
    .clk          (clk),
    .dipole_valid (dipole_valid),
    .dipole_data  (dipole_data),
    .dipole_ready (dipole_ready)
  );

  // ------------------------------------------------------------------
  // Core-side monitors
  // ------------------------------------------------------------------

  longint cycle            = 0;
  longint watchdog_cycles  = 2_000_000;
  int     core_low_edges   = 0;
  int     core_low_run     = 0;
  int     core_high_edges  = 1000;
  bit     core_reset_acted = 1'b0;
  bit     output_open      = 1'b0;
  longint atom_accept_cycle = 0;
  longint release_cycle     = 0;

  always @(posedge clk) begin
    bit quiet;

    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end

    // Synchronizer and two reset flops: outputs low from the fourth edge
    // after assertion to the fifth edge after release
    if (!rst_n) begin
      core_low_edges++;
      core_low_run    = core_low_edges;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000)
        core_high_edges++;
    end
    quiet = (!rst_n && core_low_edges >= 4) ||
            (rst_n && core_low_run >= 4 && core_high_edges <= 5);
    if (quiet)
      core_reset_acted = 1'b1;

    // Control outputs known once the reset has acted
    if (core_reset_acted && $isunknown({pair_phase, pair_ready, atom_ready, dipole_valid}))
      fail($sformatf("unknown control output: pair_phase %b pair_ready %b atom_ready %b dipole_valid %b",
                     pair_phase, pair_ready, atom_ready, dipole_valid));
    if (quiet && {pair_phase, pair_ready, atom_ready, dipole_valid} !== 4'b0000)
      fail($sformatf("core in reset: pair_phase %b pair_ready %b atom_ready %b dipole_valid %b",
                     pair_phase, pair_ready, atom_ready, dipole_valid));
    if (core_reset_acted && pair_ready === 1'b1 && pair_phase !== 1'b1)
      fail("pair_ready high while pair_phase is low");

    // Atom records only in the load phase, never during output
    if (atom_valid === 1'b1 && atom_ready === 1'b1) begin
      atom_accept_cycle = cycle;
      if (pair_phase === 1'b1)
        fail("atom record taken during a pair phase");
      if (output_open)
        fail("atom record taken before the last dipole was accepted");
    end
    if (quiet || !rst_n)
      output_open = 1'b0;
    else if (dipole_valid === 1'b1)
      output_open = !(dipole_ready === 1'b1 && dipole_data[71] === 1'b1);
  end

  // ------------------------------------------------------------------
  // Case data
  // ------------------------------------------------------------------

  localparam int TABLE_ENTRIES = 128;

  string       case_name = "";
  logic [63:0] config_words [4];
  logic [63:0] expect_words [8];
  logic [27:0] tables [TABLE_ENTRIES];

  int          beat_count        = 0;
  logic [15:0] pair_count        = '0;
  logic [7:0]  iter_limit        = '0;
  logic [55:0] tolerance         = '0;
  int          expect_iterations = 0;
  logic [55:0] expect_conv       = '0;
  bit          expect_error      = 1'b0;

  int unsigned seed      = 1;
  string       case_root = CASE_ROOT;

  // Reads a case for the host and the neighbor block. The dipoles that
  // the case expects are read separately by expect_dipoles, because the
  // next load may be offered while the last solve still streams out.
  task automatic read_case(input string name);
    string directory;

    directory = {case_root, "/", name};
    case_name = name;

    // Entries that stay at the fill value were not in the file
    for (int index = 0; index < 4; index++)
      config_words[index] = '1;
    for (int index = 0; index < 8; index++)
      expect_words[index] = '1;
    for (int index = 0; index < TABLE_ENTRIES; index++)
      tables[index] = '1;
    $readmemh({directory, "/config.hex"}, config_words);
    $readmemh({directory, "/expect.hex"}, expect_words);
    $readmemh({directory, "/tables.hex"}, tables);

    beat_count        = int'(config_words[0]);
    pair_count        = config_words[1][15:0];
    iter_limit        = config_words[2][7:0];
    tolerance         = config_words[3][55:0];
    expect_iterations = int'(expect_words[0][7:0]);
    expect_conv       = expect_words[1][55:0];
    expect_error      = expect_words[2][0];
    if (&config_words[3] || &expect_words[2] || &tables[TABLE_ENTRIES - 1] ||
        $isunknown(config_words[3]) || $isunknown(expect_words[2]) ||
        $isunknown(tables[TABLE_ENTRIES - 1]) || beat_count < 1 || beat_count > MAX_BEATS) begin
      fail($sformatf("case %s is missing or incomplete under %s", name, directory));
      finish_run();
      return;
    end

    u_neighbor.load(directory, beat_count);
    u_atoms.load(directory);
    note($sformatf("case %s: %0d beats, %0d real pairs, PAIR_COUNT %0d, ITER_LIMIT %0d, %0d iterations expected",
                   name, beat_count, u_neighbor.real_pairs, pair_count, iter_limit,
                   expect_iterations));
  endtask

  task automatic expect_dipoles(input string name);
    u_dipoles.load({case_root, "/", name});
  endtask

  // ------------------------------------------------------------------
  // Ring configuration
  // ------------------------------------------------------------------

  // Tables and registers are written before every solve. TABLE_HI stores
  // an entry and steps TABLE_ADDR, which wraps back to zero.
  task automatic configure();
    logic [15:0] data;

    u_ring.write(REG_TABLE_ADDR, 16'h0000);
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      u_ring.write(REG_TABLE_LO, tables[index][15:0]);

      // Reads between the two halves of an entry change nothing
      if (index == 1) begin
        u_ring.check(REG_TABLE_ADDR, 16'h0001, 16'hFFFF, "TABLE_ADDR between TABLE_LO and TABLE_HI");
        u_ring.check(REG_TABLE_LO, tables[index][15:0], 16'hFFFF,
                     "TABLE_LO between TABLE_LO and TABLE_HI");
      end

      u_ring.write(REG_TABLE_HI, {4'h0, tables[index][27:16]});
    end
    u_ring.write(REG_PAIR_COUNT, pair_count);
    u_ring.write(REG_ITER_LIMIT, {8'h00, iter_limit});
    u_ring.write(REG_TOL0,       tolerance[15:0]);
    u_ring.write(REG_TOL0 + 1,   tolerance[31:16]);
    u_ring.write(REG_TOL0 + 2,   tolerance[47:32]);
    u_ring.write(REG_TOL0 + 3,   {8'h00, tolerance[55:48]});
    u_ring.settle(data);
  endtask

  // ------------------------------------------------------------------
  // Solves
  // ------------------------------------------------------------------

  // Configures over the ring while the atom records stream in. The last
  // record waits until the configuration is written.
  task automatic start_solve();
    u_atoms.hold_last    = 1'b1;
    u_atoms.release_last = 1'b0;
    fork
      begin
        configure();
        u_atoms.release_last = 1'b1;
      end
      u_atoms.send();
    join
  endtask

  function automatic longint iteration_bound();
    return 64'(1500 + 3250 * PAIR_INTERVAL);
  endfunction

  task automatic wait_solves(input int target);
    longint start;
    longint limit;

    start = cycle;
    limit = (longint'(expect_iterations) + 2) * 3 * iteration_bound() + 20_000;
    while (u_dipoles.solves_done < target) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("case %s: no complete output within %0d cycles (%0d dipoles, %0d lists started, %0d completed)",
                       case_name, limit, u_dipoles.received, u_neighbor.lists_started,
                       u_neighbor.lists_completed));
        finish_run();
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_for_beats(input int target);
    longint start;
    start = cycle;
    while (u_neighbor.beats_accepted < target) begin
      @(posedge clk);
      if (cycle - start > 4 * iteration_bound()) begin
        fail($sformatf("case %s: pair beat %0d not taken", case_name, target));
        finish_run();
      end
    end
  endtask

  task automatic wait_for_hold();
    longint start;
    start = cycle;
    while (!u_neighbor.holding) begin
      @(posedge clk);
      if (cycle - start > 4 * iteration_bound()) begin
        fail($sformatf("case %s: pair list never reached beat %0d", case_name,
                       u_neighbor.hold_beat));
        finish_run();
      end
    end
  endtask

  task automatic wait_for_dipoles(input int target);
    longint start;
    start = cycle;
    while (u_dipoles.received < target || dipole_valid !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > (longint'(expect_iterations) + 2) * 3 * iteration_bound()) begin
        fail($sformatf("case %s: dipole %0d not offered", case_name, target));
        finish_run();
      end
    end
  endtask

  task automatic run_solve(input string name);
    int target;
    read_case(name);
    expect_dipoles(name);
    target = u_dipoles.solves_done + 1;
    start_solve();
    wait_solves(target);
    check_results();
  endtask

  // ------------------------------------------------------------------
  // Register checks
  // ------------------------------------------------------------------

  task automatic read_conv(output logic [55:0] conv);
    logic [15:0] data;
    u_ring.read(REG_CONV0, data);
    conv[15:0] = data;
    u_ring.read(REG_CONV0 + 1, data);
    conv[31:16] = data;
    u_ring.read(REG_CONV0 + 2, data);
    conv[47:32] = data;
    u_ring.read(REG_CONV0 + 3, data);
    conv[55:48] = data[7:0];
    if (data[15:8] !== 8'h00)
      fail($sformatf("CONV3 unused bits read %h", data[15:8]));
  endtask

  // Results of the last solve, readable until the next solve starts
  task automatic check_solve_registers();
    logic [55:0] conv;
    logic [15:0] data;

    u_ring.check(REG_ITER_COUNT, 16'(expect_iterations), 16'hFFFF, "ITER_COUNT");
    read_conv(conv);
    if (conv !== expect_conv)
      fail($sformatf("case %s: CONV %0d, expected %0d", case_name, conv, expect_conv));

    u_ring.read(REG_ERROR, data);
    if (data !== {15'd0, expect_error})
      fail($sformatf("case %s: ERROR %h, expected count %b", case_name, data, expect_error));
    if (data[0] === 1'b1) begin
      u_ring.write(REG_ERROR, 16'h0000);
      u_ring.check(REG_ERROR, 16'h0001, 16'hFFFF, "ERROR after writing zero");
      u_ring.write(REG_ERROR, 16'h0001);
      u_ring.check(REG_ERROR, 16'h0000, 16'hFFFF, "ERROR after writing one");
    end
  endtask

  task automatic check_results();
    check_solve_registers();

    // Load phase, banks cleared, no pair phase; the converged bit is left
    u_ring.check(REG_STATUS, 16'h0010, 16'hFFF7, "STATUS after the solve");
    for (int tile = 0; tile < TILES; tile++)
      u_ring.check(REG_TILE_STAT0 + 7'(tile), 16'h0003, 16'hFFFF,
                   $sformatf("TILE_STAT%0d after the solve", tile));
  endtask

  function automatic logic [15:0] output_status();
    return {10'd0, 1'b0, 1'b1, (expect_conv <= tolerance), PHASE_OUTPUT};
  endfunction

  // ------------------------------------------------------------------
  // Summed field of an atom that no pair touches
  // ------------------------------------------------------------------

  // Round half away from zero, then saturate to a dipole component
  function automatic longint round_dipole(input longint value, input int shift);
    longint quotient;
    longint rest;
    bit     increment;

    quotient  = value >>> shift;
    rest      = value & ((64'sd1 <<< (shift - 1)) - 1);
    increment = value[shift - 1] && (value >= 0 || rest != 0);
    quotient  = quotient + longint'(increment);
    if (quotient > 64'sd1048575)
      return 64'sd1048575;
    if (quotient < -64'sd1048576)
      return -64'sd1048576;
    return quotient;
  endfunction

  function automatic longint saturate(input longint value, input int bits);
    longint top;
    top = (64'sd1 <<< (bits - 1)) - 1;
    if (value > top)
      return top;
    if (value < -top - 1)
      return -top - 1;
    return value;
  endfunction

  // Kernel by linear interpolation between knots
  function automatic longint kernel(input int table_base, input longint u2);
    logic [27:0] entry;
    longint      fraction;
    if (u2 >= (64'sd1 <<< 35))
      return 0;
    entry    = tables[table_base + int'(u2[34:29])];
    fraction = longint'(u2[28:17]);
    return (longint'($signed(entry[27:12])) <<< 4) +
           ((longint'($signed(entry[11:0])) * fraction) >>> 8);
  endfunction

  // Field of one pair at one of its atoms, from the other atom's dipole
  task automatic pair_field(input logic [PAIR_BITS-1:0] record, input longint other [3],
                            output longint field [3]);
    longint v [3];
    longint u2;
    longint product;
    longint scaled;
    longint g3;
    longint g5;

    for (int axis = 0; axis < 3; axis++)
      v[axis] = longint'($signed(record[16 + 20 * axis +: 20]));
    u2      = v[0] * v[0] + v[1] * v[1] + v[2] * v[2];
    g3      = kernel(0, u2);
    g5      = kernel(64, u2);
    product = v[0] * other[0] + v[1] * other[1] + v[2] * other[2];
    scaled  = saturate((3 * g5 * saturate(product >>> 14, 24)) >>> 20, 24);
    for (int axis = 0; axis < 3; axis++)
      field[axis] = saturate(((scaled * v[axis]) >>> 6) - ((g3 * other[axis]) >>> 12), 32);
  endtask

  task automatic check_field_lanes(input int atom, input logic [31:0] lane_value [4]);
    logic [15:0] low;
    logic [15:0] high;
    for (int lane = 0; lane < 4; lane++) begin
      u_ring.write(REG_FIELD_SEL, {6'd0, 2'(lane), 8'(atom)});
      u_ring.read(REG_FIELD_LO, low);
      u_ring.read(REG_FIELD_HI, high);
      if ({high, low} !== lane_value[lane])
        fail($sformatf("case %s atom %0d lane %0d: summed field %h, expected %h",
                       case_name, atom, lane, {high, low}, lane_value[lane]));
    end
    note($sformatf("case %s atom %0d: summed field lanes %h %h %h %h read back", case_name, atom,
                   lane_value[0], lane_value[1], lane_value[2], lane_value[3]));
  endtask

  function automatic bit touched(input int atom);
    logic [PAIR_BITS-1:0] record;
    for (int index = 0; index < beat_count; index++)
      for (int slot = 0; slot < 2; slot++) begin
        record = u_neighbor.beats[index][slot * PAIR_BITS +: PAIR_BITS];
        if (record[7:0] == record[15:8])
          continue;
        if (record[7:0] == atom[7:0] || record[15:8] == atom[7:0])
          return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic int first_isolated();
    for (int index = 0; index < ATOMS; index++)
      if (!touched(index))
        return index;
    return -1;
  endfunction

  // With no pair, the field is zero in every iteration, so the mix can be
  // followed from the atom record alone
  task automatic follow_isolated(input int atom, output longint mu [3], output longint square);
    logic [ATOM_REC-1:0] record;
    longint              e0     [3];
    longint              nu     [3];
    longint              change [3];
    longint              weight;
    longint              alpha;

    for (int index = 0; index < ATOMS; index++)
      if (u_atoms.records[index][7:0] == atom[7:0])
        record = u_atoms.records[index];
    weight = longint'(record[151:136]);
    alpha  = longint'(record[135:104]);
    for (int axis = 0; axis < 3; axis++) begin
      e0[axis] = longint'($signed(record[8 + 32 * axis +: 32]));
      nu[axis] = round_dipole(e0[axis] <<< 15, 23);
    end
    square = 0;
    for (int iteration = 0; iteration < expect_iterations; iteration++) begin
      square = 0;
      for (int axis = 0; axis < 3; axis++) begin
        change[axis] = round_dipole((nu[axis] <<< 23) + weight * (e0[axis] - (nu[axis] <<< 8)), 23)
                       - nu[axis];
        nu[axis]     = nu[axis] + change[axis];
        square       = square + change[axis] * change[axis];
      end
    end
    for (int axis = 0; axis < 3; axis++)
      mu[axis] = round_dipole(alpha * nu[axis], 24);
  endtask

  // The dipole that this gives is checked against the expected record
  // before the field registers are read
  task automatic check_isolated_field();
    longint      mu [3];
    longint      square;
    logic [31:0] lane_value [4];
    int          atom;

    atom = first_isolated();
    if (atom < 0) begin
      note($sformatf("case %s: every atom has a pair, summed field not read", case_name));
      return;
    end

    follow_isolated(atom, mu, square);
    for (int axis = 0; axis < 3; axis++) begin
      if (mu[axis][20:0] !== u_dipoles.expected[atom][8 + 21 * axis +: 21]) begin
        fail($sformatf("case %s atom %0d: mix without field gives mu %0d, the case gives %0d",
                       case_name, atom, mu[axis],
                       $signed(u_dipoles.expected[atom][8 + 21 * axis +: 21])));
        return;
      end
    end

    lane_value[0] = '0;
    lane_value[1] = '0;
    lane_value[2] = '0;
    lane_value[3] = (square > 64'sh0000_0000_FFFF_FFFF) ? 32'hFFFF_FFFF : square[31:0];
    check_field_lanes(atom, lane_value);
  endtask

  // Drives the permanent field of the first atom without pairs to the ends
  // of its range, so that every dipole component saturates at the load and
  // in every mix. Its dipole and its share of the last convergence sum
  // follow from the record.
  task automatic saturate_isolated();
    longint mu [3];
    longint square;
    int     atom;

    atom = first_isolated();
    if (atom < 0) begin
      fail($sformatf("case %s: no atom without pairs to saturate", case_name));
      return;
    end

    follow_isolated(atom, mu, square);
    expect_conv = expect_conv - 56'(square);
    for (int index = 0; index < ATOMS; index++)
      if (u_atoms.records[index][7:0] == atom[7:0]) begin
        u_atoms.records[index][8 +: 32]  = 32'h8000_0000;
        u_atoms.records[index][40 +: 32] = 32'h7FFF_FFFF;
        u_atoms.records[index][72 +: 32] = 32'h1234_5678;
      end

    follow_isolated(atom, mu, square);
    expect_conv = expect_conv + 56'(square);
    for (int axis = 0; axis < 3; axis++)
      u_dipoles.expected[atom][8 + 21 * axis +: 21] = mu[axis][20:0];
    note($sformatf("case %s atom %0d: permanent field at the ends of its range, mu (%0d, %0d, %0d)",
                   case_name, atom, mu[0], mu[1], mu[2]));
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // Both resets fall shortly after time zero, so that every simulator
  // sees the asserting edge, and are released one after the other
  task automatic start_resets();
    #0.2;
    rst_n = 1'b0;
    u_ring.assert_reset();
    repeat (8)
      @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    u_ring.pulse_reset(4);
    repeat (8)
      @(posedge ring_clk);
    u_neighbor.armed = 1'b1;
    u_dipoles.armed  = 1'b1;
  endtask

  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n         = 1'b1;
    release_cycle = cycle;
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  // Sustained workload: pairs offered in every cycle
  task automatic run_workload();
    int     first_list;
    longint cycles;

    watchdog_cycles = 200_000;
    read_case("workload");
    expect_dipoles("workload");
    first_list = u_neighbor.lists_started;
    start_solve();
    wait_solves(1);
    check_results();

    if (u_neighbor.lists_started < first_list + 2) begin
      fail("workload: fewer than two iterations, no cycle figure");
      return;
    end
    cycles = u_neighbor.rise_cycle[first_list + 1] - u_neighbor.first_accept[first_list];
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE pair_interval %0d", PAIR_INTERVAL);
    if (cycles > iteration_bound())
      fail($sformatf("iteration of %0d cycles exceeds the bound of %0d", cycles, iteration_bound()));
  endtask

  // Forwarding window: repeated j and both halves of a bank entry
  task automatic run_forward();
    watchdog_cycles = 150_000;
    run_solve("forward");
  endtask

  // Dealing order is fixed, so stalls on pair_valid change nothing
  task automatic run_overflow();
    watchdog_cycles = 250_000;
    read_case("overflow");
    expect_dipoles("overflow");
    for (int round = 0; round < 2; round++) begin
      u_neighbor.stall_percent = 20 + 30 * round;
      u_neighbor.stall_state   = 32'h9e37_79b9 + 32'(round) * 32'h0101_0101;
      start_solve();
      wait_solves(round + 1);
      check_results();
    end
    u_neighbor.stall_percent = 0;

    // Dot products and gathered fields clamped at both ends
    run_solve("clamp");
  endtask

  // Random stalls on every port, atom records in random order
  task automatic run_stalls();
    watchdog_cycles = 150_000;
    u_neighbor.stall_percent = 35;
    u_neighbor.stall_state   = seed * 32'h0001_0003 + 32'h0000_1111;
    u_atoms.stall_percent    = 35;
    u_atoms.stall_state      = seed * 32'h0002_0005 + 32'h0000_2222;
    u_atoms.shuffle          = 1'b1;
    u_dipoles.stall_percent  = 35;
    u_dipoles.stall_state    = seed * 32'h0003_0007 + 32'h0000_3333;
    run_solve("small");
  endtask

  // Core reset alone: false accesses, a cut-off access, and a reset in
  // mid-pair-phase followed by a full solve
  task automatic run_core_reset();
    logic [15:0] data;
    logic [6:0]  status;
    logic [15:0] back;
    bit          cut_seen;
    int          knot;
    int          target;
    int          half;
    int          lists;

    watchdog_cycles = 500_000;
    read_case("small");
    expect_dipoles("small");

    // An odd number of completed accesses, then a core reset alone
    knot = 5;
    u_ring.write(REG_TABLE_ADDR, 16'(knot));
    u_ring.write(REG_TABLE_LO, tables[knot][15:0]);
    u_ring.write(REG_TABLE_HI, {4'h0, tables[knot][27:16]});
    u_ring.settle(data);
    assert_core_reset();
    wait_cycles(60);
    release_core_reset();
    repeat (8)
      @(posedge ring_clk);
    u_ring.check(REG_TABLE_ADDR, 16'h0000, 16'hFFFF, "TABLE_ADDR after a core reset");
    u_ring.check(REG_TABLE_HI,   16'h0000, 16'hFFFF, "TABLE_HI after a core reset");
    u_ring.check(REG_PAIR_COUNT, 16'h0000, 16'hFFFF, "PAIR_COUNT after a core reset");
    u_ring.check(REG_ITER_LIMIT, 16'(ITER_LIMIT_RESET), 16'hFFFF, "ITER_LIMIT after a core reset");

    // A write cut off by a core reset asserted just after its data word.
    // The core side cannot have seen the request, so the access must end
    // in an error and must not be performed.
    u_ring.sticky_cut = EXPECT_ANY;
    fork
      u_ring.frame(OP_WRITE, REG_TABLE_HI, {4'h0, tables[0][27:16]}, EXPECT_CLEAR, status, back);
      begin
        @(posedge u_ring.data_taken);
        #0.1;
        rst_n = 1'b0;
      end
    join
    wait_cycles(200);
    release_core_reset();
    repeat (8)
      @(posedge ring_clk);
    cut_seen = 1'b0;
    for (int poll = 0; poll < 20; poll++) begin
      u_ring.frame(OP_FETCH, 7'd0, 16'h0000, EXPECT_CLEAR, status, back);
      cut_seen = cut_seen || status[STATUS_STICKY_CUT];
      if (!status[STATUS_BUSY])
        break;
    end
    if (!cut_seen)
      fail("write cut off by a core reset: status bit 3 never set");
    u_ring.sticky_cut = EXPECT_CLEAR;
    u_ring.check(REG_TABLE_ADDR, 16'h0000, 16'hFFFF, "TABLE_ADDR after a cut-off write");
    u_ring.check(REG_TABLE_HI,   16'h0000, 16'hFFFF, "TABLE_HI after a cut-off write");

    // Core reset in mid-pair-phase of a solve
    half = u_neighbor.beats_accepted + beat_count / 2;
    start_solve();
    wait_for_beats(half);
    assert_core_reset();
    u_dipoles.abandon();
    repeat (6)
      @(posedge ring_clk);
    u_ring.frame(OP_READ, REG_ID, 16'h0000, EXPECT_SET, status, back);
    u_ring.pass({1'b0, OP_WRITE, 6'd2, REG_PAIR_COUNT}, 16'h5555);
    if (u_neighbor.sending || u_neighbor.lists_dropped != 1)
      fail("pair list not dropped at the core reset");

    // Atom record offered from before the release, ring frame right after
    u_atoms.hold_last    = 1'b1;
    u_atoms.release_last = 1'b0;
    fork
      u_atoms.send();
      begin
        wait_cycles(20);
        release_core_reset();
        while (u_atoms.sent == 0)
          @(posedge clk);
        note($sformatf("first atom record after the core reset taken %0d cycles after release",
                       atom_accept_cycle - release_cycle));
      end
      begin
        wait (rst_n === 1'b1);
        wait_cycles(5);
        u_ring.frame(OP_WRITE, REG_PAIR_COUNT, pair_count, EXPECT_ANY, status, back);
        if (status[STATUS_REJECTED] && !status[STATUS_CORE_RESET])
          fail($sformatf("frame right after the core reset rejected with status %b", status));
        note($sformatf("frame right after the core reset: status %b", status));
        configure();
        u_atoms.release_last = 1'b1;
      end
    join

    target = u_dipoles.solves_done + 1;
    wait_solves(target);
    check_results();

    // A short core reset in the gather of another case, then a full solve.
    // The next load is offered from before the release, with gaps.
    read_case("forward");
    lists = u_neighbor.lists_completed;
    start_solve();
    while (u_neighbor.lists_completed == lists || pair_phase === 1'b1)
      @(posedge clk);
    wait_cycles(150);
    assert_core_reset();
    read_case("small");
    expect_dipoles("small");
    target = u_dipoles.solves_done + 1;
    u_atoms.stall_percent = 50;
    u_atoms.stall_state   = 32'h0bad_cafe;
    u_atoms.hold_last     = 1'b1;
    u_atoms.release_last  = 1'b0;
    fork
      u_atoms.send();
      begin
        wait_cycles(3);
        release_core_reset();
        repeat (8)
          @(posedge ring_clk);
        configure();
        u_atoms.release_last = 1'b1;
      end
    join
    u_atoms.stall_percent = 0;
    wait_solves(target);
    check_results();

    // A reset of one cycle in the gather, 151 cycles after the list ends.
    // The next load is offered from before the release without gaps, with
    // atoms 2, 1 and 0 first, so that its first records reach the dipole
    // memories while the walk that the reset cut off would still be
    // writing them.
    lists = u_neighbor.lists_completed;
    start_solve();
    while (u_neighbor.lists_completed == lists || pair_phase === 1'b1)
      @(posedge clk);
    wait_cycles(151);
    assert_core_reset();
    target = u_dipoles.solves_done + 1;
    u_atoms.lead         = 3;
    u_atoms.hold_last    = 1'b1;
    u_atoms.release_last = 1'b0;
    fork
      u_atoms.send();
      begin
        release_core_reset();
        repeat (8)
          @(posedge ring_clk);
        configure();
        u_atoms.release_last = 1'b1;
      end
    join
    u_atoms.lead = 0;
    wait_solves(target);
    check_results();

    // A short core reset while the dipoles stream out, then a full solve
    start_solve();
    // Records taken before the reset acts still count, so the stream is
    // abandoned only once the reset has ended.
    wait_for_dipoles(100);
    assert_core_reset();
    wait_cycles(2);
    release_core_reset();
    u_dipoles.abandon();
    repeat (8)
      @(posedge ring_clk);
    target = u_dipoles.solves_done + 1;
    start_solve();
    wait_solves(target);
    check_results();

    // A read of ITER_LIMIT, with a core reset asserted 0 to 47 ns after its
    // data word is taken, so that the reset meets the read before, during
    // and after its acknowledge. The fetch then returns the value read, or
    // reports the read cut off (status bit 3) and returns the data of the
    // read before it (ID).
    u_ring.sticky_cut    = EXPECT_ANY;
    u_ring.sticky_reject = EXPECT_ANY;
    for (int step = 0; step < 48; step++) begin
      logic [15:0] value;

      value = 16'h0020 + 16'(step);
      u_ring.write(REG_ITER_LIMIT, value);
      u_ring.check(REG_ID, 16'h1D51, 16'hFFFF, "ID before a read that a core reset meets");
      fork
        u_ring.frame(OP_READ, REG_ITER_LIMIT, 16'h0000, EXPECT_CLEAR, status, back);
        begin
          @(posedge u_ring.data_taken);
          #(0.2 + 1.0 * step);
          rst_n = 1'b0;
        end
      join
      wait_cycles(3);
      release_core_reset();
      repeat (8)
        @(posedge ring_clk);
      cut_seen = 1'b0;
      for (int poll = 0; poll < 20; poll++) begin
        u_ring.frame(OP_FETCH, 7'd0, 16'h0000, EXPECT_ANY, status, back);
        cut_seen = cut_seen || status[STATUS_STICKY_CUT];
        if (!status[STATUS_BUSY] && !status[STATUS_REJECTED])
          break;
      end
      if (back !== value && !(cut_seen && back === 16'h1D51))
        fail($sformatf("read of ITER_LIMIT (%h) met by a core reset %0.1f ns after its data word: fetch returned %h with status bit 3 %s",
                       value, 0.2 + 1.0 * step, back, cut_seen ? "set" : "clear"));
    end
    u_ring.frame(OP_FETCH, 7'd0, 16'h0000, EXPECT_CLEAR, status, back);
    u_ring.sticky_cut    = EXPECT_CLEAR;
    u_ring.sticky_reject = EXPECT_CLEAR;
  endtask


  // Ring reset alone in mid-solve
  task automatic run_ring_reset();
    logic [15:0] data;
    logic [6:0]  status;
    logic [15:0] back;
    int          knot;
    int          target;

    watchdog_cycles = 150_000;
    read_case("small");
    expect_dipoles("small");
    target = u_dipoles.solves_done + 1;
    u_neighbor.hold_beat = beat_count / 2;
    start_solve();
    wait_for_hold();

    // An odd number of completed accesses; rewriting a knot with its own
    // value leaves the solve unchanged
    knot = 9;
    u_ring.write(REG_TABLE_ADDR, 16'(knot));
    u_ring.write(REG_TABLE_LO, tables[knot][15:0]);
    u_ring.write(REG_TABLE_HI, {4'h0, tables[knot][27:16]});
    u_ring.settle(data);

    // Reset while pairs flow
    u_neighbor.hold_beat = -1;
    wait_cycles(10);
    u_ring.pulse_reset(8);
    u_ring.first_frame_after_reset(OP_READ, REG_TABLE_ADDR, 16'h0000, status, back);
    u_ring.settle(data);
    if (data !== 16'(knot + 1))
      fail($sformatf("TABLE_ADDR %0d after a ring reset, expected %0d", data, knot + 1));

    // The core kept its registers
    u_ring.check(REG_PAIR_COUNT, pair_count, 16'hFFFF, "PAIR_COUNT after a ring reset");
    u_ring.check(REG_ITER_LIMIT, {8'h00, iter_limit}, 16'hFFFF, "ITER_LIMIT after a ring reset");
    u_ring.check(REG_TOL0,     tolerance[15:0],  16'hFFFF, "TOL0 after a ring reset");
    u_ring.check(REG_TOL0 + 1, tolerance[31:16], 16'hFFFF, "TOL1 after a ring reset");
    u_ring.check(REG_TOL0 + 2, tolerance[47:32], 16'hFFFF, "TOL2 after a ring reset");
    u_ring.check(REG_TOL0 + 3, {8'h00, tolerance[55:48]}, 16'hFFFF, "TOL3 after a ring reset");

    // A write caught by a ring reset is performed once or not at all
    u_ring.write(REG_TABLE_LO, tables[knot + 1][15:0]);
    u_ring.settle(data);
    fork
      u_ring.frame(OP_WRITE, REG_TABLE_HI, {4'h0, tables[knot + 1][27:16]}, EXPECT_CLEAR,
                   status, back);
      begin
        @(posedge u_ring.data_taken);
        u_ring.pulse_reset(6);
      end
    join
    repeat (6)
      @(posedge ring_clk);
    u_ring.read(REG_TABLE_ADDR, data);
    if (data !== 16'(knot + 1) && data !== 16'(knot + 2))
      fail($sformatf("TABLE_ADDR %0d after a write caught by a ring reset, expected %0d or %0d",
                     data, knot + 1, knot + 2));

    wait_solves(target);
    check_results();

    // A ring reset released while twelve frames for the next slice pass back
    // to back. Their data words read as write headers for this slice
    // (ITER_LIMIT, PAIR_COUNT). Four reset lengths let the slice leave reset
    // both at a header and at a data word. Frames may be lost around the
    // reset, but a frame that leaves is whole (check_frame), and no register
    // of this slice changes.
    for (int low_edges = 4; low_edges < 8; low_edges++) begin
      u_ring.write(REG_ITER_LIMIT, 16'h0011);
      u_ring.write(REG_PAIR_COUNT, 16'h0022);
      u_ring.settle(data);
      for (int index = 0; index < 12; index++) begin
        u_ring.frame_header[index] = {1'b0, OP_WRITE, 6'd1, REG_TOL0};
        u_ring.frame_data[index]   = {1'b0, OP_WRITE, 6'd0,
                                      (index % 2 == 0) ? REG_ITER_LIMIT : REG_PAIR_COUNT};
        u_ring.frame_reject[index] = EXPECT_ANY;
      end
      fork
        u_ring.send_frames(12);
        begin
          @(posedge u_ring.data_taken);
          u_ring.pulse_reset(low_edges);
        end
      join
      repeat (12)
        @(posedge ring_clk);
      u_ring.settle(data);
      u_ring.check(REG_ITER_LIMIT, 16'h0011, 16'hFFFF, "ITER_LIMIT after a ring reset amid frames for another slice");
      u_ring.check(REG_PAIR_COUNT, 16'h0022, 16'hFFFF, "PAIR_COUNT after a ring reset amid frames for another slice");
    end
  endtask

  // Output back-pressure while the next load is offered
  task automatic run_backpressure();
    int target;

    watchdog_cycles = 400_000;
    read_case("small");
    expect_dipoles("small");
    target = u_dipoles.solves_done + 1;
    u_dipoles.hold_at = 100;
    start_solve();
    wait_for_dipoles(100);
    u_ring.check(REG_STATUS, output_status(), 16'hFFFF, "STATUS during output");
    check_solve_registers();

    // Next load and its configuration while the dipoles wait
    read_case("forward");
    u_atoms.release_last = 1'b0;
    fork
      start_solve();
      begin
        wait (u_atoms.release_last === 1'b1);
        wait_cycles(100);
        if (u_atoms.sent != 0)
          fail($sformatf("%0d atom records taken while dipoles were waiting", u_atoms.sent));
        if (u_dipoles.received != 100)
          fail($sformatf("dipole output moved on during the hold: %0d received",
                         u_dipoles.received));
        u_dipoles.hold_at = -1;
        wait_solves(target);
        expect_dipoles("forward");
      end
    join
    wait_solves(target + 1);
    check_results();

    // The last three records held while the next load is offered. The
    // output phase lasts until the last record is accepted.
    read_case("small");
    expect_dipoles("small");
    target = u_dipoles.solves_done + 1;
    u_dipoles.hold_at = ATOMS - 3;
    start_solve();
    wait_for_dipoles(ATOMS - 3);
    wait_cycles(20);
    u_ring.check(REG_STATUS, output_status(), 16'hFFFF, "STATUS with the last three dipoles waiting");
    read_case("forward");
    u_atoms.release_last = 1'b0;
    fork
      start_solve();
      begin
        wait (u_atoms.release_last === 1'b1);
        wait_cycles(100);
        if (u_atoms.sent != 0)
          fail($sformatf("%0d atom records taken while the last three dipoles were waiting",
                         u_atoms.sent));
        if (u_dipoles.received != ATOMS - 3)
          fail($sformatf("dipole output moved on during the hold: %0d received",
                         u_dipoles.received));
        u_dipoles.hold_at = -1;
        wait_solves(target);
        expect_dipoles("forward");
      end
    join
    wait_solves(target + 1);
    check_results();
  endtask

  // Pair count checks, odd lists, an end mark in slot 0, a count written
  // during a pair phase, and a neighbor that offers beats too early
  task automatic run_count();
    string       names [4];
    int          target;
    logic [15:0] data;

    watchdog_cycles = 500_000;
    names = '{"count_short", "count_long", "odd", "end_slot0"};
    foreach (names[index]) begin
      read_case(names[index]);
      expect_dipoles(names[index]);
      target = u_dipoles.solves_done + 1;

      // The next list's first beat is offered as soon as a list ends. The
      // last list of the last case is followed by the same case again.
      u_neighbor.early_offers = expect_iterations - 1 + (index == 3);

      if (names[index] == "odd") begin
        // Hold the last list halfway and change the count under it
        u_neighbor.hold_list = u_neighbor.lists_started + expect_iterations - 1;
        u_neighbor.hold_beat = beat_count / 2;
        start_solve();
        wait_for_hold();
        u_ring.write(REG_PAIR_COUNT, pair_count + 16'd7);
        u_ring.settle(data);
        u_neighbor.hold_beat = -1;
        u_neighbor.hold_list = -1;
        wait_solves(target);
        check_results();
        u_ring.check(REG_PAIR_COUNT, pair_count + 16'd7, 16'hFFFF,
                     "PAIR_COUNT written in a pair phase");
      end else begin
        start_solve();
        wait_solves(target);
        check_results();
      end
    end

    // The early beat waits from the end of the last list into this solve
    read_case("end_slot0");
    expect_dipoles("end_slot0");
    target = u_dipoles.solves_done + 1;
    if (u_neighbor.early_cycles == 0)
      fail("no beat was offered outside a pair phase");
    u_neighbor.early_offers = 0;
    start_solve();
    wait_solves(target);
    check_results();
  endtask

  // Register map, ring forwarding, back-to-back frames during a solve
  task automatic run_ring();
    logic [15:0] data;
    logic [6:0]  status;
    logic [15:0] back;
    int          held;
    int          target;
    int          accepted;
    int          first_rejected;
    logic [15:0] model_field_sel;
    logic [15:0] model_table_addr;
    logic [15:0] model_table_lo;
    logic [15:0] model_read;
    bit          read_done;
    logic [6:0]  address [12];
    logic [1:0]  op      [12];
    logic [15:0] value   [12];

    watchdog_cycles = 200_000;

    // Reset values
    u_ring.check(REG_ID,         ID_VALUE, 16'hFFFF, "ID");
    u_ring.check(REG_ERROR,      16'h0000, 16'hFFFF, "ERROR reset value");
    u_ring.check(REG_PAIR_COUNT, 16'h0000, 16'hFFFF, "PAIR_COUNT reset value");
    u_ring.check(REG_ITER_LIMIT, 16'(ITER_LIMIT_RESET), 16'hFFFF, "ITER_LIMIT reset value");
    u_ring.check(REG_ITER_COUNT, 16'h0000, 16'hFFFF, "ITER_COUNT reset value");
    for (int index = 0; index < 4; index++) begin
      u_ring.check(REG_TOL0 + 7'(index),  16'h0000, 16'hFFFF, $sformatf("TOL%0d reset value", index));
      u_ring.check(REG_CONV0 + 7'(index), 16'h0000, 16'hFFFF, $sformatf("CONV%0d reset value", index));
    end
    u_ring.check(REG_FIELD_SEL,  16'h0000, 16'hFFFF, "FIELD_SEL reset value");
    u_ring.check(REG_TABLE_ADDR, 16'h0000, 16'hFFFF, "TABLE_ADDR reset value");
    u_ring.check(REG_TABLE_LO,   16'h0000, 16'hFFFF, "TABLE_LO reset value");
    u_ring.check(REG_TABLE_HI,   16'h0000, 16'hFFFF, "TABLE_HI reset value");
    for (int tile = 0; tile < TILES; tile++)
      u_ring.check(REG_TILE_STAT0 + 7'(tile), 16'h0003, 16'hFFFF,
                   $sformatf("TILE_STAT%0d reset value", tile));
    u_ring.check(REG_STATUS, 16'h0010, 16'hFFFF, "STATUS reset value");

    // Unmapped addresses, read-only registers and unused bits
    u_ring.write(7'h0A, 16'hBEEF);
    u_ring.write(7'h23, 16'hBEEF);
    u_ring.write(REG_ID, 16'h0000);
    u_ring.write(REG_ITER_COUNT, 16'h00AA);
    u_ring.write(REG_CONV0, 16'h1234);
    u_ring.write(REG_STATUS, 16'hFFFF);
    u_ring.write(REG_ERROR, 16'hFFFF);
    u_ring.write(REG_ITER_LIMIT, 16'hFFFF);
    u_ring.write(REG_TOL0 + 3, 16'hFFFF);
    u_ring.write(REG_FIELD_SEL, 16'hFFFF);
    u_ring.write(REG_TABLE_ADDR, 16'hFFFF);
    u_ring.write(REG_PAIR_COUNT, 16'hFFFF);

    // Partition registers with address bit 5 or 6 added are unmapped
    u_ring.write(REG_TOL0 | 7'h20,         16'h1234);
    u_ring.write((REG_TOL0 + 3) | 7'h20,   16'h00AB);
    u_ring.write(REG_FIELD_SEL | 7'h20,    16'h0155);
    u_ring.write(REG_TABLE_ADDR | 7'h40,   16'h0011);
    u_ring.write(REG_TABLE_LO | 7'h40,     16'h2222);
    u_ring.write(REG_TABLE_HI | 7'h40,     16'h0333);
    foreach (address[index])
      address[index] = 7'h00;
    address[0]  = 7'h0A;
    address[1]  = 7'h1B;
    address[2]  = 7'h23;
    address[3]  = 7'h7F;
    address[4]  = REG_TOL0 | 7'h20;
    address[5]  = (REG_TOL0 + 3) | 7'h20;
    address[6]  = REG_FIELD_SEL | 7'h20;
    address[7]  = REG_TABLE_ADDR | 7'h40;
    address[8]  = REG_TABLE_LO | 7'h40;
    address[9]  = REG_TABLE_HI | 7'h40;
    for (int index = 0; index < 10; index++)
      u_ring.check(address[index], 16'h0000, 16'hFFFF,
                   $sformatf("unmapped address %h", address[index]));
    u_ring.check(REG_ID,         ID_VALUE, 16'hFFFF, "ID after a write");
    u_ring.check(REG_ITER_COUNT, 16'h0000, 16'hFFFF, "ITER_COUNT after a write");
    u_ring.check(REG_CONV0,      16'h0000, 16'hFFFF, "CONV0 after a write");
    u_ring.check(REG_STATUS,     16'h0010, 16'hFFFF, "STATUS after a write");
    u_ring.check(REG_ERROR,      16'h0000, 16'hFFFF, "ERROR after writing ones");
    u_ring.check(REG_ITER_LIMIT, 16'h00FF, 16'hFFFF, "ITER_LIMIT unused bits");
    u_ring.check(REG_TOL0 + 3,   16'h00FF, 16'hFFFF, "TOL3 unused bits");
    u_ring.check(REG_FIELD_SEL,  16'h03FF, 16'hFFFF, "FIELD_SEL unused bits");
    u_ring.check(REG_TABLE_ADDR, 16'h007F, 16'hFFFF, "TABLE_ADDR unused bits");
    u_ring.check(REG_PAIR_COUNT, 16'hFFFF, 16'hFFFF, "PAIR_COUNT all bits");
    u_ring.check(REG_TOL0,       16'h0000, 16'hFFFF, "TOL0 after writes to unmapped addresses");
    u_ring.check(REG_TABLE_LO,   16'h0000, 16'hFFFF, "TABLE_LO after writes to unmapped addresses");

    // Frames for other slices and frames already done pass through
    u_ring.pass({1'b0, OP_WRITE, 6'd1, REG_PAIR_COUNT}, 16'h1111);
    u_ring.pass({1'b0, OP_READ, 6'd63, REG_ID}, 16'h2222);
    u_ring.pass({1'b1, OP_WRITE, 6'd0, 7'h15}, 16'h3333);
    u_ring.pass({1'b1, OP_FETCH, 6'd5, 7'h02}, 16'h4444);
    u_ring.check(REG_PAIR_COUNT, 16'hFFFF, 16'hFFFF, "PAIR_COUNT after frames for other slices");

    // The reserved op is rejected and leaves the sticky bit until a fetch
    u_ring.frame(OP_RESERVED, REG_PAIR_COUNT, 16'h0000, EXPECT_SET, status, back);
    u_ring.frame(OP_READ, REG_ID, 16'h0000, EXPECT_CLEAR, status, back);
    u_ring.settle(data);
    if (data !== ID_VALUE)
      fail($sformatf("ID read after a rejected frame: %h", data));
    u_ring.check(REG_PAIR_COUNT, 16'hFFFF, 16'hFFFF, "PAIR_COUNT after the reserved op");

    // Solve with the first list held after its first beat
    read_case("small");
    expect_dipoles("small");
    saturate_isolated();
    target = u_dipoles.solves_done + 1;
    u_neighbor.hold_beat = 1;
    start_solve();
    wait_for_hold();
    wait_cycles(200);
    u_ring.check(REG_STATUS, 16'h0031, 16'hFFF7, "STATUS in a pair phase");
    held = u_neighbor.pairs_in_first(1);
    for (int tile = 0; tile < TILES; tile++)
      u_ring.check(REG_TILE_STAT0 + 7'(tile), {15'h0001, tile >= held}, 16'hFFFF,
                   $sformatf("TILE_STAT%0d with %0d pairs dealt", tile, held));

    // Twelve frames back to back: the first four must be taken, and the
    // queue must overflow before the last
    model_field_sel  = 16'h0000;
    model_table_addr = 16'h0000;
    model_table_lo   = tables[TABLE_ENTRIES - 1][15:0];
    u_ring.check(REG_FIELD_SEL,  16'h03FF, 16'hFFFF, "FIELD_SEL before the burst");
    u_ring.check(REG_TABLE_ADDR, 16'h0000, 16'hFFFF, "TABLE_ADDR before the burst");
    model_field_sel = 16'h03FF;
    for (int index = 0; index < 12; index++) begin
      case (index % 4)
        0: begin op[index] = OP_WRITE; address[index] = REG_FIELD_SEL;  value[index] = 16'(index * 17 + 3); end
        1: begin op[index] = OP_WRITE; address[index] = REG_TABLE_ADDR; value[index] = 16'(index * 5 + 1); end
        2: begin op[index] = OP_READ;  address[index] = (index % 8 == 2) ? REG_FIELD_SEL : REG_TABLE_ADDR; value[index] = 16'h0000; end
        default: begin op[index] = OP_WRITE; address[index] = REG_TABLE_LO; value[index] = 16'(16'hA5A5 ^ index); end
      endcase
    end
    for (int index = 0; index < 12; index++) begin
      u_ring.frame_header[index] = {1'b0, op[index], 6'd0, address[index]};
      u_ring.frame_data[index]   = value[index];
      u_ring.frame_reject[index] = (index < 4) ? EXPECT_CLEAR : EXPECT_ANY;
    end
    u_ring.send_frames(12);
    accepted       = 0;
    first_rejected = -1;
    read_done      = 1'b0;
    model_read     = 16'h0000;
    for (int index = 0; index < 12; index++) begin
      if (u_ring.frame_status[index][STATUS_REJECTED]) begin
        if (first_rejected < 0)
          first_rejected = index;
        continue;
      end
      accepted++;
      if (op[index] == OP_WRITE) begin
        case (address[index])
          REG_FIELD_SEL:  model_field_sel  = value[index] & 16'h03FF;
          REG_TABLE_ADDR: model_table_addr = value[index] & 16'h007F;
          default:        model_table_lo   = value[index];
        endcase
      end else begin
        read_done  = 1'b1;
        model_read = (address[index] == REG_FIELD_SEL) ? model_field_sel : model_table_addr;
      end
    end
    note($sformatf("twelve frames back to back: %0d taken, first rejection at frame %0d",
                   accepted, first_rejected));
    if (first_rejected < 0)
      fail("twelve frames back to back and none rejected");
    u_ring.settle(data);
    if (read_done && data !== model_read)
      fail($sformatf("fetch after the burst: %h, expected %h", data, model_read));
    u_ring.check(REG_FIELD_SEL,  model_field_sel,  16'hFFFF, "FIELD_SEL after the burst");
    u_ring.check(REG_TABLE_ADDR, model_table_addr, 16'hFFFF, "TABLE_ADDR after the burst");
    u_ring.check(REG_TABLE_LO,   model_table_lo,   16'hFFFF, "TABLE_LO after the burst");

    // Gather phase: a read sent 150 cycles after the end of the list
    u_neighbor.hold_beat = -1;
    while (u_neighbor.lists_completed == 0 || pair_phase === 1'b1)
      @(posedge clk);
    wait_cycles(150);
    u_ring.check(REG_STATUS, 16'h0013, 16'hFFF7, "STATUS in the gather");

    wait_solves(target);
    check_results();
    check_isolated_field();
  endtask

  // Large first change and convergence: iteration count and sum. In
  // bigchange the single pair's field and the saturated change of atom 1
  // are read while the second list is held before its first beat. Every
  // other atom starts at zero, so the first field at atom 1 comes from
  // atom 0's starting dipole alone.
  task automatic run_bigchange();
    string       names [2];
    int          target;
    longint      source [3];
    longint      field  [3];
    logic [31:0] lane_value [4];

    watchdog_cycles = 300_000;
    names = '{"bigchange", "converge"};
    foreach (names[index]) begin
      read_case(names[index]);
      expect_dipoles(names[index]);
      target = u_dipoles.solves_done + 1;
      u_dipoles.hold_at = 128;
      if (names[index] == "bigchange") begin
        u_neighbor.hold_list = u_neighbor.lists_started + 1;
        u_neighbor.hold_beat = 0;
        start_solve();
        wait_for_hold();
        for (int index = 0; index < ATOMS; index++)
          if (u_atoms.records[index][7:0] == 8'd0)
            for (int axis = 0; axis < 3; axis++)
              source[axis] = round_dipole(
                  longint'($signed(u_atoms.records[index][8 + 32 * axis +: 32])) <<< 15, 23);
        pair_field(u_neighbor.beats[0][PAIR_BITS-1:0], source, field);
        for (int axis = 0; axis < 3; axis++)
          lane_value[axis] = field[axis][31:0];
        lane_value[3] = 32'hFFFF_FFFF;
        check_field_lanes(1, lane_value);
        u_ring.check(REG_ITER_COUNT, 16'h0001, 16'hFFFF, "ITER_COUNT in the second iteration");
        u_neighbor.hold_beat = -1;
        u_neighbor.hold_list = -1;
      end else begin
        start_solve();
      end
      wait_for_dipoles(128);
      u_ring.check(REG_STATUS, output_status(), 16'hFFFF, "STATUS during output");
      u_ring.check(REG_ITER_COUNT, 16'(expect_iterations), 16'hFFFF, "ITER_COUNT during output");
      u_dipoles.hold_at = -1;
      wait_solves(target);
      check_results();
      check_isolated_field();
    end
  endtask

  // ------------------------------------------------------------------
  // Run selection
  // ------------------------------------------------------------------

  task automatic finish_run();
    if (u_dipoles.received != 0 && error_count == 0)
      fail($sformatf("run ended with %0d dipoles of a solve", u_dipoles.received));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  initial begin : main
    string test;

    $timeformat(-9, 3, " ns", 14);
    test = "";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    note($sformatf("run %s, seed %0d, clock period %0.3f ns, pair interval %0d",
                   test, seed, period_ns, PAIR_INTERVAL));
    start_resets();

    case (test)
      "workload":     run_workload();
      "forward":      run_forward();
      "overflow":     run_overflow();
      "stalls":       run_stalls();
      "core_reset":   run_core_reset();
      "ring_reset":   run_ring_reset();
      "backpressure": run_backpressure();
      "count":        run_count();
      "ring":         run_ring();
      "bigchange":    run_bigchange();
      default:        fail($sformatf("unknown run '%s'", test));
    endcase
    finish_run();
  end

endmodule


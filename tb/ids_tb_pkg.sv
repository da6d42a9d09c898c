// --------------------------------------------------------------------
// ids_tb_pkg.sv
// Testbench constants, reporting and random numbers
// --------------------------------------------------------------------

`timescale 1ns / 1ps

package ids_tb_pkg;

  // Case files
  localparam string CASE_ROOT = "tests/cases";
  localparam int    MAX_BEATS = 16384;

  // Ring status bits
  localparam int STATUS_BUSY           = 0;
  localparam int STATUS_REJECTED       = 1;
  localparam int STATUS_CORE_RESET     = 2;
  localparam int STATUS_STICKY_CUT     = 3;
  localparam int STATUS_STICKY_REJECT  = 4;

  // Expectation of one status bit
  typedef enum int {
    EXPECT_CLEAR = 0,
    EXPECT_SET   = 1,
    EXPECT_ANY   = 2
  } expect_t;

  // Ring operations
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // Reporting
  localparam int ERROR_LIMIT = 25;

  int error_count = 0;

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL %t %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endtask

  task automatic note(input string message);
    $display("%t %s", $realtime, message);
  endtask

  // Xorshift generator, so that every simulator draws the same stalls
  function automatic int unsigned next_random(input int unsigned state);
    int unsigned value;
    value = (state == 0) ? 32'h1234_5678 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

endpackage

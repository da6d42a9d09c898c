# ----------------------------------------------------------------------
# scan_bench.py
# Scan shift testbench from a chain trace
# ----------------------------------------------------------------------
#
# Usage: scan_bench.py TRACE.json DESIGN.json > scan_shift_tb.sv

import json
import sys

MARGIN = 320

trace = json.load(open(sys.argv[1]))
design = json.load(open(sys.argv[2]))
chains = trace["chains"]
clocks = {clock["port"] for clock in design["clocks"]}
resets = {reset["port"]: reset["active"] for reset in [design["reset"]] + design.get("more_resets", [])}
longest = max(chain["length"] for chain in chains)

lines = []
emit = lines.append

emit("`timescale 1ns / 1ps")
emit("")
emit("module scan_shift_tb;")
emit("")
emit("  // Chains as traced in the netlist")
emit(f"  localparam int CHAINS = {len(chains)};")
emit(f"  localparam int CYCLES = {longest + MARGIN};")
emit("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};")
emit("  localparam int SOURCE [CHAINS] = '{" + ", ".join(str(c["source"]) for c in chains) + "};")
emit("  localparam bit INVERT [CHAINS] = '{" + ", ".join(str(c["inversions"] % 2) for c in chains) + "};")
emit("")

# Ports
emit("  logic clock = 1'b0;")
for port in trace["ports"]:
    vector = f"[{port['width'] - 1}:0] " if port["width"] > 1 else ""
    emit(f"  logic {vector}{port['name']};")
emit("")
emit("  always #5 clock = ~clock;")
emit("")
emit("  // Clocks run together, resets stay inactive, other inputs stay low")
for port in trace["ports"]:
    if port["direction"] != "input" or port["name"] == "scan_in":
        continue
    if port["name"] in clocks:
        emit(f"  assign {port['name']} = clock;")
    elif port["name"] in resets:
        emit(f"  assign {port['name']} = 1'b{1 if resets[port['name']] == 'low' else 0};")
    elif port["name"] == "scan_en":
        emit("  assign scan_en = 1'b1;")
    else:
        emit(f"  assign {port['name']} = '0;")
emit("")
emit(f"  {trace['module']} dut (")
emit(",\n".join(f"    .{port['name']} ({port['name']})" for port in trace["ports"]))
emit("  );")
emit("")
emit("""  // Walking one, then alternating bits, then a pseudo-random stream
  function automatic logic pattern(input int chain, input int cycle);
    int unsigned value;
    if (cycle < 64)
      return cycle == 5 + chain;
    if (cycle < 128)
      return cycle[0] ^ chain[0];
    value = cycle * 32'h9E37_79B9 + chain * 32'h85EB_CA6B;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    return value[17];
  endfunction

  int edges    = 0;
  int errors   = 0;
  int checked [CHAINS];

  initial begin
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      scan_in[SOURCE[chain]] = pattern(chain, 1);
    end
  end

  // Bit n enters at edge n and leaves the last flop after edge n + LENGTH - 1
  always @(negedge clock) begin
    logic expected;
    edges++;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edges >= LENGTH[chain]) begin
        expected = pattern(chain, edges - LENGTH[chain] + 1) ^ INVERT[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= 10)
            $display("SCAN FAIL chain %0d after edge %0d: scan_out %b, expected %b",
                     chain, edges, scan_out[chain], expected);
        end
      end
      scan_in[SOURCE[chain]] = pattern(chain, edges + 1);
    end
    if (edges == CYCLES) begin
      for (int chain = 0; chain < CHAINS; chain++)
        $display("chain %0d: %0d flops, %0s, %0d bits checked", chain, LENGTH[chain],
                 INVERT[chain] ? "inverted" : "not inverted", checked[chain]);
      if (errors == 0) begin
        $display("SCAN PASS");
      end else begin
        $error("%0d scan bits wrong", errors);
        $display("SCAN FAIL %0d bits", errors);
      end
      $finish;
    end
  end

endmodule""")

print("\n".join(lines))

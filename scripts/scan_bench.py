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
memories = trace["memories"]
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


def reference(path, pin):
    """Hierarchical name of a pin, with escaped names closed by a space."""
    names = ["dut"] + path
    return ".".join(name + " " if name.startswith("\\") else name for name in names) + "." + pin


# Memory clock pins, each with the memory that it belongs to
pins = []
for index, memory in enumerate(memories):
    for pin in memory["clocks"]:
        name = ".".join(part.lstrip("\\") for part in memory["path"]) + "." + pin
        pins.append((index, name, reference(memory["path"], pin)))

if pins:
    emit("  // Memory clock pins, each counted at its rising edges")
    emit(f"  localparam int MEMORIES = {len(memories)};")
    emit(f"  localparam int PINS = {len(pins)};")
    emit("  localparam int OWNER [PINS] = '{" + ", ".join(str(index) for index, name, net in pins) + "};")
    emit("  localparam string PIN_NAME [PINS] = '{")
    emit(",\n".join(f'    "{name}"' for index, name, net in pins))
    emit("  };")
    emit("")
    emit("  wire [PINS-1:0] memory_clock;")
    for number, (index, name, net) in enumerate(pins):
        emit(f"  assign memory_clock[{number}] = {net};")
    emit("")
    emit("""  int memory_edges [PINS];
  int counted_edges [PINS];
  int missed_cycles [PINS];
  int extra_cycles [PINS];
  int low_edges [PINS];
  int first_missed [PINS];

  initial
    for (int pin = 0; pin < PINS; pin++) begin
      memory_edges[pin]  = 0;
      counted_edges[pin] = 0;
      missed_cycles[pin] = 0;
      extra_cycles[pin]  = 0;
      low_edges[pin]     = 0;
      first_missed[pin]  = 0;
    end

  // The models have no delay, so a memory clock that follows the shift
  // clock rises in its high phase; one that rises in the low phase is
  // inverted or glitches.
  for (genvar pin = 0; pin < PINS; pin++) begin : g_memory_clock
    always @(posedge memory_clock[pin])
      if (memory_clock[pin] === 1'b1 && clock === 1'b1)
        memory_edges[pin]++;
      else if (memory_clock[pin] === 1'b1)
        low_edges[pin]++;
  end

  // Each shift cycle must bring exactly one rising edge to every pin
  task automatic count_memory_clocks(input int cycle);
    for (int pin = 0; pin < PINS; pin++) begin
      if (memory_edges[pin] == counted_edges[pin])
        missed_cycles[pin]++;
      else if (memory_edges[pin] > counted_edges[pin] + 1)
        extra_cycles[pin]++;
      if (memory_edges[pin] != counted_edges[pin] + 1 && first_missed[pin] == 0)
        first_missed[pin] = cycle;
      counted_edges[pin] = memory_edges[pin];
    end
  endtask

  // A memory runs when every one of its clock pins does
  task automatic report_memory_clocks();
    bit stopped [MEMORIES];
    int running;
    for (int pin = 0; pin < PINS; pin++)
      if (missed_cycles[pin] != 0 || extra_cycles[pin] != 0 || low_edges[pin] != 0) begin
        stopped[OWNER[pin]] = 1'b1;
        $display("MEMORY CLOCK FAIL %s: no rise in %0d of %0d cycles, more than one in %0d, %0d in the low phase, first at cycle %0d",
                 PIN_NAME[pin], missed_cycles[pin], CYCLES, extra_cycles[pin], low_edges[pin], first_missed[pin]);
      end
    running = 0;
    foreach (stopped[index])
      running += !stopped[index];
    $display("memory clocks: %0d of %0d ran on every shift cycle (cycles 1 to %0d)", running, MEMORIES, CYCLES);
  endtask
""")
else:
    emit("""  // No memory clock pin in this netlist
  task automatic count_memory_clocks(input int cycle);
  endtask

  task automatic report_memory_clocks();
    $display("memory clocks: 0 of 0 ran on every shift cycle (cycles 1 to %0d)", CYCLES);
  endtask
""")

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
    count_memory_clocks(edges);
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
      report_memory_clocks();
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

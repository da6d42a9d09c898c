{
  "top": "ids_tile",
  "files": [
    "build/lp/src/rtl/ids_pkg.sv",
    "build/lp/src/rtl/ids_clock_gate.sv",
    "build/lp/src/rtl/ids_mult.sv",
    "build/lp/src/rtl/ids_ram_256x64.sv",
    "build/lp/src/rtl/ids_ram_64x28.sv",
    "build/lp/src/rtl/ids_regfile_128x64.sv",
    "build/lp/src/rtl/ids_tile_relay.sv",
    "build/lp/src/rtl/ids_tile_multiply.sv",
    "build/lp/src/rtl/ids_tile_engine.sv",
    "build/lp/src/rtl/ids_tile_jacc.sv",
    "build/lp/src/rtl/ids_tile_registers.sv",
    "build/lp/src/rtl/ids_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ids_slice_tb",
    "files": [
      "build/lp/src/rtl/ids_sync.sv",
      "build/lp/src/rtl/ids_reset_sync.sv",
      "build/lp/src/rtl/ids_round.sv",
      "build/lp/src/rtl/ids_ram_256x128.sv",
      "build/lp/src/rtl/ids_ram_256x32.sv",
      "build/lp/src/rtl/ids_update_regs.sv",
      "build/lp/src/rtl/ids_update_mix.sv",
      "build/lp/src/rtl/ids_update_output.sv",
      "build/lp/src/rtl/ids_update.sv",
      "build/lp/src/rtl/ids_slice_fifo.sv",
      "build/lp/src/rtl/ids_slice_dealer.sv",
      "build/lp/src/rtl/ids_slice_pair_path.sv",
      "build/lp/src/rtl/ids_slice_atom_path.sv",
      "build/lp/src/rtl/ids_slice_dipole_path.sv",
      "build/lp/src/rtl/ids_slice_registers.sv",
      "build/lp/src/rtl/ids_slice_bus_master.sv",
      "build/lp/src/rtl/ids_slice_ring_node.sv",
      "build/lp/src/rtl/ids_slice_sequencer.sv",
      "build/lp/src/rtl/ids_slice.sv",
      "tb/ids_tb_pkg.sv",
      "tb/ids_tb_ring.sv",
      "tb/ids_tb_neighbor.sv",
      "tb/ids_tb_atoms.sv",
      "tb/ids_tb_dipoles.sv",
      "tb/ids_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=overflow",
      "+test=stalls",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=count",
      "+test=ring",
      "+test=bigchange"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ids_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ids_tile_compact.tcl",
    "sdc": [
      "constraints/ids_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

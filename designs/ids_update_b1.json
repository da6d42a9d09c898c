{
  "top": "ids_update",
  "files": [
    "build/b1/src/rtl/ids_pkg.sv",
    "build/b1/src/rtl/ids_clock_gate.sv",
    "build/b1/src/rtl/ids_mult.sv",
    "build/b1/src/rtl/ids_round.sv",
    "build/b1/src/rtl/ids_ram_256x64.sv",
    "build/b1/src/rtl/ids_ram_256x128.sv",
    "build/b1/src/rtl/ids_ram_256x32.sv",
    "build/b1/src/rtl/ids_update_regs.sv",
    "build/b1/src/rtl/ids_update_mix.sv",
    "build/b1/src/rtl/ids_update_output.sv",
    "build/b1/src/rtl/ids_update.sv"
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
      "build/b1/src/rtl/ids_sync.sv",
      "build/b1/src/rtl/ids_reset_sync.sv",
      "build/b1/src/rtl/ids_ram_64x28.sv",
      "build/b1/src/rtl/ids_regfile_128x64.sv",
      "build/b1/src/rtl/ids_tile_relay.sv",
      "build/b1/src/rtl/ids_tile_multiply.sv",
      "build/b1/src/rtl/ids_tile_engine.sv",
      "build/b1/src/rtl/ids_tile_jacc.sv",
      "build/b1/src/rtl/ids_tile_registers.sv",
      "build/b1/src/rtl/ids_tile.sv",
      "build/b1/src/rtl/ids_slice_fifo.sv",
      "build/b1/src/rtl/ids_slice_dealer.sv",
      "build/b1/src/rtl/ids_slice_pair_path.sv",
      "build/b1/src/rtl/ids_slice_atom_path.sv",
      "build/b1/src/rtl/ids_slice_dipole_path.sv",
      "build/b1/src/rtl/ids_slice_registers.sv",
      "build/b1/src/rtl/ids_slice_bus_master.sv",
      "build/b1/src/rtl/ids_slice_ring_node.sv",
      "build/b1/src/rtl/ids_slice_sequencer.sv",
      "build/b1/src/rtl/ids_slice.sv",
      "build/b1/src/tb/ids_tb_pkg.sv",
      "build/b1/src/tb/ids_tb_ring.sv",
      "build/b1/src/tb/ids_tb_neighbor.sv",
      "build/b1/src/tb/ids_tb_atoms.sv",
      "build/b1/src/tb/ids_tb_dipoles.sv",
      "build/b1/src/tb/ids_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/b1/src/tests/cases"
    ],
    "instance": "dut.u_update",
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
      "+test=bigchange",
      "+test=ties",
      "+test=flag"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ids_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ids_update.tcl",
    "sdc": [
      "constraints/ids_update_func.sdc"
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

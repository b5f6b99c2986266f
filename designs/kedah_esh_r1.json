{
  "top": "kedah_esh",
  "files": [
    "build/eco/r1/src/rtl/esh_pkg.sv",
    "build/eco/r1/src/rtl/esh_sync.sv",
    "build/eco/r1/src/rtl/esh_reset_sync.sv",
    "build/eco/r1/src/rtl/esh_clock_gate.sv",
    "build/eco/r1/src/rtl/esh_ram_2p_128x64.sv",
    "build/eco/r1/src/rtl/esh_ram_2p_64x64.sv",
    "build/eco/r1/src/rtl/esh_ram_sp_2048x39.sv",
    "build/eco/r1/src/rtl/esh_ram_sp_64x28.sv",
    "build/eco/r1/src/rtl/esh_heap_step.sv",
    "build/eco/r1/src/rtl/esh_heap_flop_level.sv",
    "build/eco/r1/src/rtl/esh_heap_ram_group.sv",
    "build/eco/r1/src/rtl/esh_heap_ram_level.sv",
    "build/eco/r1/src/rtl/esh_heap.sv",
    "build/eco/r1/src/rtl/esh_event_in.sv",
    "build/eco/r1/src/rtl/esh_grant_table.sv",
    "build/eco/r1/src/rtl/esh_eligibility.sv",
    "build/eco/r1/src/rtl/esh_tunnel_state.sv",
    "build/eco/r1/src/rtl/esh_bank.sv",
    "build/eco/r1/src/rtl/esh_root_merge.sv",
    "build/eco/r1/src/rtl/esh_timer.sv",
    "build/eco/r1/src/rtl/esh_ring_node.sv",
    "build/eco/r1/src/rtl/esh_revision.sv",
    "build/eco/r1/src/rtl/esh_config.sv",
    "build/eco/r1/src/rtl/kedah_esh.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "esh_tb",
    "files": [
      "build/eco/r1/src/tb/esh_model.sv",
      "build/eco/r1/src/tb/esh_dut.sv",
      "build/eco/r1/src/tb/esh_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=overload",
      "+test=stall",
      "+test=idle",
      "+test=burst",
      "+test=fast",
      "+test=same_tunnel",
      "+test=lengths",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=resets_min",
      "+test=config"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/r1/src/tb/esh_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_2048x39",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "grants_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
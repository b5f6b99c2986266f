{
  "top": "kedah_esh_b1",
  "files": [
    "rtl/esh_pkg.sv",
    "rtl/esh_sync.sv",
    "rtl/esh_reset_sync.sv",
    "rtl/esh_clock_gate.sv",
    "rtl/esh_ram_2p_128x64.sv",
    "rtl/esh_ram_2p_64x64.sv",
    "rtl/esh_ram_sp_2048x39.sv",
    "rtl/esh_ram_sp_64x28.sv",
    "rtl/esh_heap_step.sv",
    "rtl/esh_heap_flop_level.sv",
    "rtl/esh_heap_ram_group.sv",
    "rtl/esh_heap_ram_level.sv",
    "rtl/esh_heap.sv",
    "rtl/esh_event_in.sv",
    "rtl/esh_grant_table.sv",
    "rtl/esh_eligibility.sv",
    "rtl/esh_tunnel_state.sv",
    "rtl/esh_bank.sv",
    "rtl/esh_root_merge.sv",
    "rtl/esh_timer.sv",
    "rtl/esh_ring_node.sv",
    "rtl/esh_revision.sv",
    "rtl/esh_config.sv",
    "rtl/kedah_esh.sv",
    "rtl/kedah_esh_b1.sv"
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
      "tb/esh_model.sv",
      "tb/esh_dut.sv",
      "tb/esh_tb.sv"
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
    "timescale": "1ns/1ps",
    "defines": {
      "ESH_BANKS": "1"
    }
  },
  "spec": "doc/interface.rst",
  "model": "tb/esh_model.sv",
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
    "claimed": 500
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

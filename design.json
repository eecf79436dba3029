{
  "top": "vtx_engine",
  "files": [
    "rtl/vtx_pkg.sv",
    "rtl/vtx_sync.sv",
    "rtl/vtx_reset_sync.sv",
    "rtl/vtx_clock_gate.sv",
    "rtl/vtx_lane_ram.sv",
    "rtl/vtx_weight_ram.sv",
    "rtl/vtx_lane.sv",
    "rtl/vtx_solver_compressor.sv",
    "rtl/vtx_solver_shifter.sv",
    "rtl/vtx_solver_multiplier.sv",
    "rtl/vtx_solver.sv",
    "rtl/vtx_sorter.sv",
    "rtl/vtx_accum.sv",
    "rtl/vtx_ingest_convert.sv",
    "rtl/vtx_ingest.sv",
    "rtl/vtx_seq_output.sv",
    "rtl/vtx_sequencer.sv",
    "rtl/vtx_ring_handshake.sv",
    "rtl/vtx_ring_core.sv",
    "rtl/vtx_ring.sv",
    "rtl/vtx_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0395,
      "target_ns": 1.0395
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "vtx_engine_tb",
    "files": [
      "tb/vtx_reference_pkg.sv",
      "tb/vtx_ring_node_model.sv",
      "tb/vtx_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=cases +group=1 +seed=2",
      "+test=cases +group=2 +seed=3",
      "+test=cases +group=3 +seed=4",
      "+test=config +seed=5",
      "+test=core_reset +seed=6",
      "+test=ring_reset +seed=7",
      "+test=commit_reset +seed=8",
      "+test=snapshot_reset +seed=9",
      "+test=ring +seed=10",
      "+test=chain +position=0 +seed=11",
      "+test=chain +position=1 +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vtx_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vtx_engine_func.sdc",
      "constraints/vtx_engine_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

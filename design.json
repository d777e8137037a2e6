{
  "top": "tree_verifier",
  "files": [
    "rtl/ahb_slave.v",
    "rtl/clock_gate.v",
    "rtl/control_registers.v",
    "rtl/data_ram.v",
    "rtl/hash_engine.v",
    "rtl/hash_scheduler.v",
    "rtl/lookup_pipeline.v",
    "rtl/node_cache.v",
    "rtl/register_bridge.v",
    "rtl/reset_synchronizer.v",
    "rtl/response_output.v",
    "rtl/synchronizer.v",
    "rtl/tag_ram.v",
    "rtl/tree_verifier.v",
    "rtl/walk_ram.v",
    "rtl/walk_table.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tree_verifier_tb",
    "files": [
      "tb/tree_verifier_tb_pkg.sv",
      "tb/tree_verifier_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +engines=3",
      "+test=hits",
      "+test=walks",
      "+test=errors",
      "+test=full",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=bridge",
      "+test=registers",
      "+test=model",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tree_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RFC 8439, ChaCha20 and Poly1305 for IETF Protocols",
      "Dual-state ChaCha20 hardware"
    ]
  }
}

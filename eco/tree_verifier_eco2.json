{
  "top": "tree_verifier",
  "files": [
    "build/tree_verifier_eco2/src/rtl/ahb_slave.v",
    "build/tree_verifier_eco2/src/rtl/clock_gate.v",
    "build/tree_verifier_eco2/src/rtl/control_registers.v",
    "build/tree_verifier_eco2/src/rtl/data_ram.v",
    "build/tree_verifier_eco2/src/rtl/hash_engine.v",
    "build/tree_verifier_eco2/src/rtl/hash_scheduler.v",
    "build/tree_verifier_eco2/src/rtl/lookup_pipeline.v",
    "build/tree_verifier_eco2/src/rtl/node_cache.v",
    "build/tree_verifier_eco2/src/rtl/register_bridge.v",
    "build/tree_verifier_eco2/src/rtl/reset_synchronizer.v",
    "build/tree_verifier_eco2/src/rtl/response_output.v",
    "build/tree_verifier_eco2/src/rtl/synchronizer.v",
    "build/tree_verifier_eco2/src/rtl/tag_ram.v",
    "build/tree_verifier_eco2/src/rtl/tree_verifier.v",
    "build/tree_verifier_eco2/src/rtl/walk_ram.v",
    "build/tree_verifier_eco2/src/rtl/walk_table.v"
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
      "build/tree_verifier_eco2/src/tb/tree_verifier_tb_pkg.sv",
      "build/tree_verifier_eco2/src/tb/tree_verifier_tb.sv"
    ],
    "inc": [
      "build/tree_verifier_eco2/src/tb"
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
      "+test=registers +lock +overrun",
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
    "config": "v2/settings.tcl",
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

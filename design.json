{
  "top": "reuss_fec",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/pipe_register.sv",
    "rtl/priority_select.sv",
    "rtl/weakest_positions.sv",
    "rtl/chase_decoder.sv",
    "rtl/rs_syndrome.sv",
    "rtl/reliability_update.sv",
    "rtl/fec_output.sv",
    "rtl/fec_input.sv",
    "rtl/sram_64x256.sv",
    "rtl/llr_buffer.sv",
    "rtl/decision_record.sv",
    "rtl/event_counters.sv",
    "rtl/cdc_handshake.sv",
    "rtl/ring_node.sv",
    "rtl/ring_registers.sv",
    "rtl/reuss_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "reuss_fec_tb",
    "files": [
      "tb/reuss_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random_hold +seed=1",
      "+test=random_hold +seed=2",
      "+test=lanerate",
      "+test=alternate",
      "+test=aborts",
      "+test=positions",
      "+test=resets",
      "+test=hold_after_read",
      "+test=ring",
      "+test=ring_resets",
      "+test=cross_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/reuss_fec_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codewords_per_enabled_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
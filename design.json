{
  "top": "hju_top",
  "files": [
    "rtl/bank_types.sv",
    "rtl/bank_gated_register.sv",
    "rtl/bank_match_store.sv",
    "rtl/bank_request_queue.sv",
    "rtl/bank_result_queue.sv",
    "rtl/bank_ring.sv",
    "rtl/bank_scan.sv",
    "rtl/bank_status.sv",
    "rtl/clock_gate.sv",
    "rtl/ecc_code.sv",
    "rtl/ecc_decoder.sv",
    "rtl/ecc_encoder.sv",
    "rtl/hju_bank.sv",
    "rtl/hju_top.sv",
    "rtl/ring_frame.sv",
    "rtl/ring_handshake_acknowledge.sv",
    "rtl/ring_handshake_request.sv",
    "rtl/ring_revision.sv",
    "rtl/sram_bucket.sv",
    "rtl/sram_match.sv",
    "rtl/sync_bit.sv",
    "rtl/top_adder.sv",
    "rtl/top_arbiter.sv",
    "rtl/top_done.sv",
    "rtl/top_hash.sv",
    "rtl/top_landing.sv",
    "rtl/top_lane.sv",
    "rtl/top_multiply.sv",
    "rtl/top_output.sv",
    "rtl/top_phase.sv",
    "rtl/top_request_crossbar.sv",
    "rtl/top_reset.sv",
    "rtl/top_return_crossbar.sv",
    "rtl/top_ring.sv",
    "rtl/top_seed.sv",
    "rtl/top_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "hju_top_tb",
    "files": [
      "tb/hju_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=join",
      "+test=workload",
      "+test=latency",
      "+test=hotkey",
      "+test=backpressure",
      "+test=seed",
      "+test=ecc",
      "+test=resets",
      "+test=sweep_core",
      "+test=sweep_ring",
      "+test=random +seed=2",
      "+test=resets +test_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/hju_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "sim/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeregfile_64x64",
      "model": [
        "sim/fakeregfile_64x64.sv"
      ]
    },
    {
      "name": "hju_bank",
      "model": null
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/hju_top.func.sdc",
      "constraints/hju_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

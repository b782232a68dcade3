{
  "top": "amf_top",
  "files": [
    "build/eco/src/rtl/amf_pkg.sv",
    "build/eco/src/rtl/lib/amf_clock_gate.sv",
    "build/eco/src/rtl/lib/amf_ram_256x128.sv",
    "build/eco/src/rtl/lib/amf_ram_256x64.sv",
    "build/eco/src/rtl/lib/amf_regfile_32x46.sv",
    "build/eco/src/rtl/slice/amf_bloom_hash.sv",
    "build/eco/src/rtl/slice/amf_slice.sv",
    "build/eco/src/rtl/slice/amf_slice_bloom.sv",
    "build/eco/src/rtl/slice/amf_slice_cache.sv",
    "build/eco/src/rtl/slice/amf_slice_input.sv",
    "build/eco/src/rtl/slice/amf_slice_pending.sv",
    "build/eco/src/rtl/slice/amf_slice_pipe.sv",
    "build/eco/src/rtl/slice/amf_slice_queue.sv",
    "build/eco/src/rtl/slice/amf_slice_select.sv",
    "build/eco/src/rtl/slice/amf_slice_send_queue.sv",
    "build/eco/src/rtl/lib/amf_reset_sync.sv",
    "build/eco/src/rtl/lib/amf_sync.sv",
    "build/eco/src/rtl/top/amf_ack_counters.sv",
    "build/eco/src/rtl/top/amf_ack_xbar.sv",
    "build/eco/src/rtl/top/amf_fence_counter.sv",
    "build/eco/src/rtl/top/amf_hm_request.sv",
    "build/eco/src/rtl/top/amf_hm_response.sv",
    "build/eco/src/rtl/top/amf_ingress_port.sv",
    "build/eco/src/rtl/top/amf_put_fence.sv",
    "build/eco/src/rtl/top/amf_reg_bridge.sv",
    "build/eco/src/rtl/top/amf_reg_file.sv",
    "build/eco/src/rtl/top/amf_request_xbar.sv",
    "build/eco/src/rtl/top/amf_round_robin.sv",
    "build/eco/src/rtl/top/amf_slice_arbiter.sv",
    "build/eco/src/rtl/top/amf_slice_hash.sv",
    "build/eco/src/rtl/top/amf_steer.sv",
    "build/eco/src/rtl/top/amf_voq.sv",
    "build/eco/src/rtl/amf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amf_tb",
    "files": [
      "build/eco/src/tb/amf_ref_model.sv",
      "build/eco/src/tb/amf_hm_model.sv",
      "build/eco/src/tb/amf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload_hit_storm",
      "+test=hit_latency",
      "+test=all_miss",
      "+test=hot_word",
      "+test=puts_fences",
      "+test=regions_errors",
      "+test=registers",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=memory_errors_backpressure",
      "+test=random_mix +seed=1",
      "+test=random_mix +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/amf_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_32x46",
    "amf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/amf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_rate_milli",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "amf_top",
  "files": [
    "rtl/amf_pkg.sv",
    "rtl/lib/amf_clock_gate.sv",
    "rtl/lib/amf_ram_256x128.sv",
    "rtl/lib/amf_ram_256x64.sv",
    "rtl/lib/amf_regfile_32x46.sv",
    "rtl/slice/amf_bloom_hash.sv",
    "rtl/slice/amf_slice.sv",
    "rtl/slice/amf_slice_bloom.sv",
    "rtl/slice/amf_slice_cache.sv",
    "rtl/slice/amf_slice_input.sv",
    "rtl/slice/amf_slice_pending.sv",
    "rtl/slice/amf_slice_pipe.sv",
    "rtl/slice/amf_slice_queue.sv",
    "rtl/slice/amf_slice_select.sv",
    "rtl/slice/amf_slice_send_queue.sv",
    "rtl/lib/amf_reset_sync.sv",
    "rtl/lib/amf_sync.sv",
    "rtl/top/amf_ack_counters.sv",
    "rtl/top/amf_ack_xbar.sv",
    "rtl/top/amf_fence_counter.sv",
    "rtl/top/amf_hm_request.sv",
    "rtl/top/amf_hm_response.sv",
    "rtl/top/amf_ingress_port.sv",
    "rtl/top/amf_put_fence.sv",
    "rtl/top/amf_reg_bridge.sv",
    "rtl/top/amf_reg_file.sv",
    "rtl/top/amf_request_xbar.sv",
    "rtl/top/amf_round_robin.sv",
    "rtl/top/amf_slice_arbiter.sv",
    "rtl/top/amf_slice_hash.sv",
    "rtl/top/amf_steer.sv",
    "rtl/top/amf_voq.sv",
    "rtl/amf_top.sv"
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
      "tb/amf_ref_model.sv",
      "tb/amf_hm_model.sv",
      "tb/amf_tb.sv"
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
  "model": "tb/amf_ref_model.sv",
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

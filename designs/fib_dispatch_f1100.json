{
  "top": "fib_dispatch",
  "files": [
    "build/f1100/rtl/fib_pkg.sv",
    "build/f1100/rtl/fib_clock_gate.sv",
    "build/f1100/rtl/fib_hash.sv",
    "build/f1100/rtl/fib_input_buffer.sv",
    "build/f1100/rtl/fib_issue_window.sv",
    "build/f1100/rtl/fib_update_merge.sv",
    "build/f1100/rtl/fib_crossbar.sv",
    "build/f1100/rtl/fib_credit_counter.sv",
    "build/f1100/rtl/fib_reorder_entry.sv",
    "build/f1100/rtl/fib_reorder_buffer.sv",
    "build/f1100/rtl/fib_dispatch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fib_tb",
    "files": [
      "build/f1100/rtl/fib_sync.sv",
      "build/f1100/rtl/fib_sram.sv",
      "build/f1100/rtl/fib_probe_queue.sv",
      "build/f1100/rtl/fib_bank_control.sv",
      "build/f1100/rtl/fib_key_channel.sv",
      "build/f1100/rtl/fib_hit_select.sv",
      "build/f1100/rtl/fib_bank.sv",
      "build/f1100/rtl/fib_port_select.sv",
      "build/f1100/rtl/fib_skid_buffer.sv",
      "build/f1100/rtl/fib_result_buffer.sv",
      "build/f1100/rtl/fib_reset_control.sv",
      "build/f1100/rtl/fib_ring_node.sv",
      "build/f1100/rtl/fib_counter_block.sv",
      "build/f1100/rtl/fib_top.sv",
      "tb/fib_tb_model.sv",
      "tb/fib_tb.sv"
    ],
    "inc": [],
    "defines": [
      "FIB_REVB"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=replay",
      "+test=move",
      "+test=move_unfenced",
      "+test=one_bank",
      "+test=update_burst",
      "+test=backpressure",
      "+test=parity_dup",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_dispatch"
  },
  "spec": "doc/spec.rst",
  "model": "model/fib_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fib_dispatch_f1100/config.mk",
    "sdc": [
      "flow/fib_dispatch_f1100/fib_dispatch_f1100.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

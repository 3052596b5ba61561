{
  "top": "fib_bank",
  "files": [
    "build/revc/rtl/fib_pkg.sv",
    "build/revc/rtl/fib_sram.sv",
    "build/revc/rtl/fib_clock_gate.sv",
    "build/revc/rtl/fib_sync.sv",
    "build/revc/rtl/fib_probe_queue.sv",
    "build/revc/rtl/fib_bank_control.sv",
    "build/revc/rtl/fib_key_channel.sv",
    "build/revc/rtl/fib_hit_select.sv",
    "build/revc/rtl/fib_bank.sv"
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
      "build/revc/rtl/fib_hash.sv",
      "build/revc/rtl/fib_input_buffer.sv",
      "build/revc/rtl/fib_issue_window.sv",
      "build/revc/rtl/fib_update_merge.sv",
      "build/revc/rtl/fib_crossbar.sv",
      "build/revc/rtl/fib_credit_counter.sv",
      "build/revc/rtl/fib_reorder_entry.sv",
      "build/revc/rtl/fib_reorder_buffer.sv",
      "build/revc/rtl/fib_dispatch.sv",
      "build/revc/rtl/fib_port_select.sv",
      "build/revc/rtl/fib_skid_buffer.sv",
      "build/revc/rtl/fib_result_buffer.sv",
      "build/revc/rtl/fib_reset_control.sv",
      "build/revc/rtl/fib_ring_node.sv",
      "build/revc/rtl/fib_counter_block.sv",
      "build/revc/rtl/fib_top.sv",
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
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0"
  },
  "spec": "doc/spec.rst",
  "model": "model/fib_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fib_bank/config.mk",
    "sdc": [
      "flow/fib_bank_f1100/fib_bank_f1100.sdc"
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

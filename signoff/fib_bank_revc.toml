include = "signoff/fib_bank_f1100.limits.toml"
design = "designs/fib_bank_revc.json"

# Revision C is the grade bank's routed database with the reserved-bit check mapped onto its
# spares by the metal-only ECO stage, so equiv compares it with the resynthesized patched RTL.
[files]
synth = "build/fib_bank_revc/1_synth.v"
odb = "build/fib_bank_revc/final.odb"
gds = "build/fib_bank_revc/final.gds"

[frozen]
start = "build/fib_bank_f1100/final.odb"
keep = ["base_layers", "outline", "pins", "pin_order", "ports", "clock_tree"]
layers = ["M5", "V4", "V5", "M6"]

[[mode]]
name = "func"
sdc = ["flow/fib_bank_f1100/fib_bank_f1100.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fib_bank_f1100/fib_bank_f1100.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched on the placed database, after synthesis"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# partition port budgets at 909 ps: the neighbouring level keeps 404 ps of the period, plus
# 30 ps of uncertainty and 40 ps of channel wire and skew between levels
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# revision C's word rule has its own bench, since the locked run parity_dup expects the
# grade's outcome. An extra bench counts for coverage and mutants only, and not at a release.
[[extra_bench]]
top = "fib_revc_tb"
files = [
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
  "tb/revc/fib_revc_model.sv",
  "tb/revc/fib_revc_tb.sv",
]
timescale = "1ns/1ps"
plusargs = ["+test=parity_cases", "+test=reserved_bits", "+test=clean_words"]

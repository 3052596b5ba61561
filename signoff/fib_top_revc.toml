include = ["signoff/fib_top_f1100.limits.toml", "signoff/fib_top_f1100.bumps.toml"]
design = "designs/fib_top_revc.json"

# The top's own layout is the grade's, and only its GDS is streamed again with the revision
# C bank merged in.
[files]
synth = "build/fib_top_f1100/1_synth.v"
odb = "build/fib_top_f1100/final.odb"
gds = "build/fib_top_revc/final.gds"

[[mode]]
name = "func"
sdc = ["flow/fib_top_f1100/fib_top_f1100.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fib_top_f1100/fib_top_f1100.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched on the placed database, after synthesis"

# the revision C bank's views and the grade's dispatch, each with the report of its own run
[[macro]]
name = "fib_bank"
lef = "build/views_revc/fib_bank_f1100.lef"
gds = "build/views_revc/fib_bank_f1100.gds"
lib = { slow = "build/views_revc/fib_bank_f1100_slow.lib", typical = "build/views_revc/fib_bank_f1100_typ.lib", fast = "build/views_revc/fib_bank_f1100_fast.lib" }
report = "build/signoff/fib_bank_revc/report.json"

[[macro]]
name = "fib_dispatch"
lef = "build/views_f1100/fib_dispatch_f1100.lef"
gds = "build/views_f1100/fib_dispatch_f1100.gds"
lib = { slow = "build/views_f1100/fib_dispatch_f1100_slow.lib", typical = "build/views_f1100/fib_dispatch_f1100_typ.lib", fast = "build/views_f1100/fib_dispatch_f1100_fast.lib" }
report = "build/signoff/fib_dispatch_f1100/report.json"

# clock domain crossings between core_clk and ring_clk (specification, Clocks and resets)
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_control.u_core_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous core reset, asserted and released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_control.u_ring_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous ring reset, asserted and released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.partition_rst_n", "u_dispatch.status_idle", "u_counter_block.copy_ack"]
reason = "core reset status, dispatch idle and the copy acknowledge are levels that the ring domain samples through two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.control", "u_ring_node.copy_request"]
reason = "the ring's enable and clear controls and the copy request are levels that the core domain samples through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_counter_block.snapshot_hit", "u_counter_block.snapshot_miss", "u_counter_block.snapshot_conflict", "u_counter_block.snapshot_parity_error"]
reason = "the snapshot is held while copy_ack is high, and the shadows load only through u_shadow_gate, whose enable follows the synchronized acknowledge"

# revision C's word rule has its own bench, since the locked run parity_dup expects the
# grade's outcome. An extra bench counts for coverage and mutants only, and not at a release.
[[extra_bench]]
top = "fib_revc_tb"
files = ["tb/fib_tb_model.sv", "tb/revc/fib_revc_model.sv", "tb/revc/fib_revc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=parity_cases", "+test=reserved_bits", "+test=clean_words"]

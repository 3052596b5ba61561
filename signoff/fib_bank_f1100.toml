include = "signoff/fib_bank_f1100.limits.toml"
design = "designs/fib_bank_f1100.json"

[files]
synth = "build/fib_bank_f1100/1_synth.v"
odb = "build/fib_bank_f1100/final.odb"
gds = "build/fib_bank_f1100/final.gds"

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

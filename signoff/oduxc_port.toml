include = "signoff/oduxc_port.limits.toml"
design = "designs/oduxc_port.json"
patience = 4

[files]
synth = "build/oduxc_port/synth.v"
odb = "build/oduxc_port/final.odb"
gds = "build/oduxc_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/oduxc_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oduxc_port.shift.sdc"]

# port budgets of the partition
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

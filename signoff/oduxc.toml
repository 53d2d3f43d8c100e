include = "signoff/oduxc.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/oduxc/synth.v"
odb = "build/oduxc/final.odb"
gds = "build/oduxc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/oduxc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oduxc.shift.sdc"]

# scan shift keeps the functional budgets, and gives the scan ports 300 ps
[[timing.port]]
name = "rx*"
modes = ["shift"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = "tx*"
modes = ["shift"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "ring*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro/fakeram_256x128.sv"]

[[macro]]
name = "oduxc_port"
lef = "build/oduxc_port/oduxc_port.lef"
gds = "build/oduxc_port/final.gds"
lib = { slow = "build/oduxc_port/oduxc_port_ss.lib", typical = "build/oduxc_port/oduxc_port_tt.lib", fast = "build/oduxc_port/oduxc_port_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

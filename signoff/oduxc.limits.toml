# ODUXC slice, top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.0

[timing]
max_delay_ns = 0.94

# clocks in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.02824]

[[timing.clock]]
name = "rx*_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.24]

# ingress, egress and ring budgets
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = "tx*"
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "ring*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_port_gbps"
min = 127.5

# outline from the partitions' 58% starting utilization, with the 64-word
# ingress store that the mend of lost ingress words needs: 396.58 um wide
# and 1,387.26 um tall
[[goal]]
figure = "die_area_um2"
max = 550200

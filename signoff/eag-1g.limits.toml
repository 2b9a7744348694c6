kind = "block"
kit = "asap7"
cells = 53778                       # a ceiling: twice the 26,889 cells of the release 1.1 RTL's synthesis

[limits]
ir_drop_pct = 2.4                   # 3% at 1.25 times the power-virus power; static drop scales with current

[routing]
top_layer = "M7"                    # M8 and M9 carry power only

[[macro]]
name = "fakeram_256x128"            # eight 256x128 node-bank SRAMs

[power]
workload = "test=virus"             # IR is judged on the power-virus activity

# Clocks by mode: the 1.0 GHz grade; APB and scan shift as in the 900 MHz grade
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "pclk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Port budgets keep their share of the period: ingress 65%, egress 45%; APB 4 ns of pclk
[[timing.port]]
name = "ingress_ready"
modes = ["func", "bist"]
output_ns = [0.0, 0.65]
against = "pin"                     # clock insertion counts inside the window

[[timing.port]]
name = "ingress_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "egress_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput on the sustained workload
[[goal]]
figure = "bench_sustained_stall_pct"
max = 10

# The outline of the 900 MHz grade: 208.575 x 139.050 um
[[goal]]
figure = "die_area_um2"
min = 28990
max = 29015

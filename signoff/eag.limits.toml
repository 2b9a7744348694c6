kind = "block"
kit = "asap7"
cells = 52500                       # a ceiling: twice the 26,254 cells of the first synthesis at eight lanes

[limits]
ir_drop_pct = 2.4                   # 3% at 1.25 times the power-virus power; static drop scales with current

[routing]
top_layer = "M7"                    # M8 and M9 carry power only

[[macro]]
name = "fakeram_256x128"            # eight 256x128 node-bank SRAMs

[power]
workload = "test=virus"             # IR is judged on the power-virus activity

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.111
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

# Port budgets
[[timing.port]]
name = "ingress_ready"
modes = ["func", "bist"]
output_ns = [0.0, 0.722]
against = "pin"                     # clock insertion counts inside the window

[[timing.port]]
name = "ingress_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.722]

[[timing.port]]
name = "egress_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput on the sustained workload
[[goal]]
figure = "bench_sustained_stall_pct"
max = 10

# Outline fixed at RTL freeze: 208.575 x 139.050 um, 3:2 at 54% of the frozen RTL's synthesis
[[goal]]
figure = "die_area_um2"
min = 28990
max = 29015

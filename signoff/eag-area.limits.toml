kind = "block"
kit = "asap7"
cells = 54972                       # a ceiling: twice the 27,486 cells of the release 1.6 RTL's synthesis

[limits]
ir_drop_pct = 2.4                   # 3% at 1.25 times the power-virus power; static drop scales with current

[routing]
top_layer = "M7"                    # M8 and M9 carry power only

[[macro]]
name = "fakeram_256x128"            # eight 256x128 node-bank SRAMs

[power]
workload = "test=virus"             # power and IR are judged on the power-virus activity

# Clocks by mode: 900 MHz, as release 1.6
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

# The smaller outline: at most the die of 208.575 x 113.13 um, 81% of release 1.6's 29,002 um2
[[goal]]
figure = "die_area_um2"
max = 23600

# Logic power on the power virus at TT, the SRAMs left out: release 1.3's bar
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 18.5

# Margins kept: release 1.6's setup margin in the functional modes and its hold bound
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.030

[[goal]]
figure = "setup_slack_bist_SS_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.007

include = ["signoff/eag.limits.toml", "signoff/common.toml", "signoff/bumps.toml", "signoff/faults-eco1.toml"]
design = "eco/design.json"

[vars]
eco = "build/eco1"

[files]
synth = "$eco/synth/eag.v"
def = "$eco/results/eco1_final.def"
gds = "$eco/results/eco1_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# TEST AND BIST PORTS
# Scan pins take 40% of their clock's period, the tester's strobe window; in these modes they are idle.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]

# The BIST status goes to the chip's test controller, with the egress share of the core period.
[[timing.port]]
name = ["bist_done", "bist_fail"]
modes = ["func", "bist"]
output_ns = [0.0, 0.5]

# POWER
# The IR model charges each SRAM 0.3 mW plus 3.7 mW per access per cycle. The power virus accesses every macro
# in half the cycles (2.15 mW), and its Liberty view with the gated clock gives 1.36 mW in the same run (the
# power check's instance report), so each macro takes the difference.
[power]
macro_mw.fakeram_256x128 = 0.79

# FROZEN
# Release 1.1 is an ECO on the release 1.0 final layout: every start cell keeps its place, and the pins and
# the outline stay.
[frozen]
start = "build/backend/results/7_final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "release 1.1 adds the stall count as a functional ECO on the signed-off release 1.0 layout"

# ECO TARGETS
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 40

[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "nets_rerouted"
max = 2000

# TIMING TARGETS OF THE ECO LAYOUT
# Beside the limits: setup margin in the functional modes, and the clock figures of release 1.0's limits.
# The ingress_ready margin of 30 ps has no figure here and is checked by scripts/port_slack.py.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.030

[[goal]]
figure = "setup_slack_bist_SS_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "port_skew_ns"
max = 0.0556

[[goal]]
figure = "clock_slew_ps"
max = 60

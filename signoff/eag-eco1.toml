include = ["signoff/eag.limits.toml", "signoff/common.toml", "signoff/faults-eco1.toml"]
design = "eco/design.json"

[vars]
eco = "build/eco1"

[files]
synth = "$eco/synth/eag.v"
def = "$eco/results/eco1_final.def"
gds = "$eco/results/eco1_final.gds"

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

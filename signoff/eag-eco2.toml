include = ["signoff/eag-lp.limits.toml", "signoff/common.toml", "signoff/bumps.toml", "signoff/faults-eco2.toml"]
design = "eco2/design.json"

# Release 1.4 is an ECO on the release 1.3 final layout. The reference of its equivalence is the synthesis of
# its own RTL, release 1.1's with the revision patch.
[files]
synth = "build/eco2/synth/eag.v"
def = "build/eco2/results/eco2_final.def"
gds = "build/eco2/results/eco2_final.gds"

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
# Release 1.3's SRAM adjustment: the IR model charges each SRAM for its accesses on the power virus, and its
# Liberty view with the gated clock gives less, so each macro takes the difference. It cancels in the logic power.
[power]
macro_mw.fakeram_256x128 = 0.79

# FROZEN
# Placement and the clock tree of release 1.3 stay, so that the ECO adds cells in free sites only. The clock
# tree comparison lists the 26 spare flops, whose clock pins sit on their clusters' tie cells and never on the
# tree (run eco2-frozen-1). They are excepted; the insertion, skew and slew goals below judge the tree.
[frozen]
start = "build/lp/backend/results/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "release 1.4 adds the spare cells and the revision tie pairs as a functional ECO on the release 1.3 final layout; the spare flops' clock pins are tied low, so they are no sinks of the tree"

# ECO SIZE
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "nets_rerouted"
max = 500

# TIMING KEPT
# Each figure within 2 ps (setup) or 1 ps (clocks) of release 1.3's run lp-1: setup +44.0 ps, insertion
# 195.9 ps, port skew 45.1 ps, clock slew 33.1 ps. Hold keeps at least 10 ps.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.042
max = 0.046

[[goal]]
figure = "setup_slack_bist_SS_ns"
min = 0.042
max = 0.046

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
min = 0.1949
max = 0.1969

[[goal]]
figure = "port_skew_ns"
min = 0.0441
max = 0.0461

[[goal]]
figure = "clock_slew_ps"
min = 32.1
max = 34.1

# POWER KEPT
# The ECO's cells have tied inputs or sit in the APB domain, so logic power stays within 0.02 mW of release
# 1.3's 18.08 mW.
[[goal]]
figure = "logic_power_eco2_mw"
value = "power_mw - macro_power_mw"
max = 18.10

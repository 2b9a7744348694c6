include = ["signoff/eag-lp.limits.toml", "signoff/common.toml", "signoff/bumps.toml", "signoff/faults-lp.toml"]
design = "eco/design.json"

# Release 1.3 is laid out anew from release 1.1's own synthesis, the reference of its equivalence.
[files]
synth = "build/eco1/synth/eag.v"
def = "build/lp/backend/results/7_final.def"
gds = "build/lp/backend/results/7_final.gds"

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
# Release 1.1's SRAM model and adjustment: the IR model charges each SRAM 0.3 mW plus 3.7 mW per access per
# cycle, the power virus accesses every macro in half the cycles (2.15 mW), and its Liberty view with the gated
# clock gives 1.36 mW, so each macro takes the difference. It cancels in the logic power.
[power]
macro_mw.fakeram_256x128 = 0.79

# FROZEN
# Release 1.3 takes the place of release 1.1 in the same tile slot, so its ports, pins, pin order and outline
# are those of the release 1.1 final layout. Placement, the clock tree and the scan order are free.
[frozen]
start = "build/eco1/results/eco1_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the power-recovered layout drops into the tile slot of release 1.1 and must match its footprint and pins"

# CLOCK TARGETS
# Beside the locked goals: the port-register skew (5% of the period) and the clock slew of release 1.1. The
# ingress_ready margin of 30 ps has no figure here and is checked by scripts/port_slack.py.
[[goal]]
figure = "port_skew_ns"
max = 0.0556

[[goal]]
figure = "clock_slew_ps"
max = 60

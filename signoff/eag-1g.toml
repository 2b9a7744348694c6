include = ["signoff/eag-1g.limits.toml", "signoff/common.toml", "signoff/bumps-1g.toml", "signoff/faults-1g.toml"]
design = "grade/design.json"

[files]
synth = "build/grade/synth/eag.v"
def = "build/grade/backend/results/7_final.def"
gds = "build/grade/backend/results/7_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/grade/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/grade/bist.sdc"]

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
output_ns = [0.0, 0.45]

# FROZEN
# The grade takes the place of release 1.1 in the same tile slot, so its ports, pins, pin order and outline
# are those of the release 1.1 final layout. Placement is free. The reference is the committed cut of that
# layout (outline, rows, macros and signal pins), which equalled a fresh cut of it at the release 1.2 commit:
# release 1.1's netlist patch names the cells of a netlist synthesized before the early read, so its layout
# no longer builds from this tree.
[frozen]
start = "grade/floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.0 GHz grade drops into the tile slot of release 1.1 and must match its footprint and pins"

# TIMING TARGETS
# Beside the limits: setup margin in the functional modes, hold, and the port-register skew (5% of the
# period) and clock slew of the grade's sign-off. The ingress_ready margin of 20 ps has no figure here and is
# checked by scripts/port_slack.py with --ready-min 0.020.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "setup_slack_bist_SS_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "port_skew_ns"
max = 0.050

[[goal]]
figure = "clock_slew_ps"
max = 60

# POWER
# At 1.0 GHz the IR model charges each SRAM 0.3 mW plus 4.11 mW per access per cycle. The power virus accesses
# every macro in half the cycles (2.355 mW), and its Liberty view with the gated clock gives 1.505 mW in the
# grade's own power run (the power check's instance report), so each macro takes the difference.
[power]
macro_mw.fakeram_256x128 = 0.85

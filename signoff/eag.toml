include = ["signoff/eag.limits.toml", "signoff/common.toml", "signoff/bumps.toml", "signoff/faults.toml"]
design = "design.json"

[files]
synth = "build/synth/eag.v"
def = "build/backend/results/7_final.def"
gds = "build/backend/results/7_final.gds"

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

include = ["signoff/eag-w256.limits.toml", "signoff/common.toml", "signoff/bumps-w256.toml", "signoff/faults-w256.toml"]
design = "w256/design.json"

# Release 1.5 is the four-macro derivative, laid out anew from its own synthesis in release 1.4's outline and
# pins.
[files]
synth = "build/w256/synth/eag.v"
def = "build/w256/backend/results/7_final.def"
gds = "build/w256/backend/results/7_final.gds"

# MACRO MODEL
# The kit's model of the 256x256 macro ORs a write into the old word and reads X while idle, so simulation takes
# the project's model, in which a write replaces the word and an idle cycle holds the output.
# The locked limits already list the macro, and a second [[macro]] entry of the same name has its LEF read twice
# by the frozen check, so the model is given as a replacement module.
[sim]
models = ["w256/models/fakeram7_256x256.v"]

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
# The IR model of a 256x256 macro, an estimate: 8 mW accessed every cycle and 0.6 mW idle, so 4.3 mW on the power
# virus, which accesses each macro in half the cycles. Its Liberty view with the gated clock gives 1.415 mW a
# macro on the virus at TT (the mean of the four, run w256-1), so each macro takes the difference. It cancels in
# the logic power.
[power]
macro_mw.fakeram7_256x256 = 2.89

# FROZEN
# The derivative drops into release 1.4's tile slot, so its ports, pins, pin order and outline are those of the
# release 1.4 final layout. Rows, placement, the clock tree and the scan order are its own.
# Release 1.4's database is built from a netlist patch in the names of the netlist before the early read and
# no longer builds from this checkout. Its committed cut (w256/floorplan.def: die, tracks and signal pins, proved
# equal to the cut of that database at release 1.5) cannot be the start itself, because the check refuses a
# start without cells and reads the core from the rows, which the cut leaves out. So the start is the
# floorplan stage's DEF, which takes the die, the tracks and every signal pin from the cut and adds the rows.
[frozen]
start = "build/w256/layout/results/1_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the four-macro derivative drops into the tile slot of release 1.4 and must match its footprint and pins"

# CLOCK TARGETS
# Beside the locked goals: the port-register skew (5% of the period) and the clock slew of release 1.3. The
# ingress_ready margin of 30 ps has no figure here and is checked by scripts/port_slack.py.
[[goal]]
figure = "port_skew_ns"
max = 0.0556

[[goal]]
figure = "clock_slew_ps"
max = 60

# LOGIC POWER
# Release 1.1's logic power on the power virus at TT, the bound of the plan's estimate for the longer buses.
[[goal]]
figure = "logic_power_w256_mw"
value = "power_mw - macro_power_mw"
max = 19.47

include = ["signoff/eag-lp.limits.toml", "signoff/common.toml", "signoff/bumps-full.toml", "signoff/faults-full.toml"]
design = "full/design.json"

# Release 1.6's function with the early read at the bank slot, laid out anew at 900 MHz in release 1.6's outline
# and pins by release 1.7's flow, from the synthesis of its own RTL (release 1.6's with REVISION 6 from four tie
# pairs), the reference of its equivalence. Release 1.3's limits are release 1.6's.
[files]
synth = "build/full/synth/eag.v"
def = "build/full/backend/results/7_final.def"
gds = "build/full/backend/results/7_final.gds"

# MACRO MODEL
# The project's model of the 256x128 macro can fail one macro's reads, chosen by a plusarg, so that the bench
# checks each BIST_MASK bit. With no plusarg it behaves as the kit's model.
[sim]
models = ["eco3/models/fakeram_256x128.v"]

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
# The reference is the committed floorplan of this part, written from release 1.6's final DEF (see full/full.mk),
# since release 1.6's own flow no longer runs. Rows, placement, clock tree and scan order are this layout's own.
[frozen]
start = "full/floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the new layout drops into release 1.6's tile slot and must match its footprint and pins"

# CLOCK TARGETS
# Release 1.6's bounds: the mean clk insertion at SS no later than 196.9 ps, 1 ps past release 1.4's, since
# ingress_ready is timed against the pin, the port-register skew (5% of the period) and the clock slew. The
# ingress_ready margin of 30 ps has no figure here and is checked by scripts/port_slack.py.
[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
max = 0.1969

[[goal]]
figure = "port_skew_ns"
max = 0.0556

[[goal]]
figure = "clock_slew_ps"
max = 60

# LOGIC POWER
# Release 1.6's logic power on the power virus at TT, beside the locked 18.5 mW.
[[goal]]
figure = "logic_power_full_mw"
value = "power_mw - macro_power_mw"
max = 18.10

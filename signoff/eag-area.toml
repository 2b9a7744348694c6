include = ["signoff/eag-area.limits.toml", "signoff/common.toml", "signoff/bumps-area.toml", "signoff/faults-area.toml"]
design = "area/design.json"

# Release 1.7 lays release 1.6's function out anew at 900 MHz in a smaller outline, from the synthesis of its own
# RTL (release 1.6's with REVISION 7 from four tie pairs), the reference of its equivalence.
#
# DEPARTURE FROM THE REQUIREMENTS
# The requirements' outline rule (3:2 at 54% starting utilization) binds releases 1.0 to 1.6, whose outline stays
# fixed. For this part alone the outline is its own target: 208.575 um wide as release 1.6, and as low as the
# outline trial allows, so its aspect and utilization depart from that rule by design.
[files]
synth = "build/area/synth/eag.v"
def = "build/area/backend/results/7_final.def"
gds = "build/area/backend/results/7_final.gds"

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
# The smaller outline keeps release 1.6's ports and their order along each edge. The outline, pin places, rows,
# placement, clock tree and scan order are its own. The reference is the committed floorplan, which holds release
# 1.6's ports in their order along each edge (area-floorplan-cut found it equal to the floorplan written from
# release 1.6's final layout at commit 6d8318f), because release 1.6's final database no longer builds from the
# sources at hand.
[frozen]
start = "area/floorplan.def"
keep = ["ports", "pin_order"]
reason = "release 1.7 takes release 1.6's ports and pin order into a smaller outline of its own"

# AREA
# The target beside the locked ceiling of 23,600 um2: at most 23,200 um2, 80% of release 1.6's die.
[[goal]]
figure = "die_area_target_um2"
value = "die_area_um2"
max = 23200

# CLOCK TARGETS
# The mean clk insertion at SS no later than 197.4 ps, since ingress_ready is timed against the pin, the
# port-register skew (5% of the period) and the clock slew of release 1.3. The ingress_ready margin of 30 ps has
# no figure here and is checked by scripts/port_slack.py.
[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
max = 0.1974

[[goal]]
figure = "port_skew_ns"
max = 0.0556

[[goal]]
figure = "clock_slew_ps"
max = 60

# LOGIC POWER
# Release 1.6's logic power on the power virus at TT, beside the locked 18.5 mW.
[[goal]]
figure = "logic_power_area_mw"
value = "power_mw - macro_power_mw"
max = 18.10

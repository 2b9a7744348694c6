include = ["signoff/eag-lp.limits.toml", "signoff/common.toml", "signoff/bumps.toml", "signoff/faults-eco3.toml"]
design = "eco3/design.json"

# Release 1.6 changes release 1.4's final layout in metal alone, so CLEAR_FLAGS also clears BIST_MASK and
# REVISION reads 4. The reference of its equivalence is the synthesis of its own RTL.
[files]
synth = "build/eco3/synth/eag.v"
def = "build/eco3/results/eco3_final.def"
gds = "build/eco3/results/eco3_final.gds"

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
# A metal-only change on release 1.4: the same cells in the same places, fill too, the same tree and pins, and
# nothing on V5 or above. The netlist keeps every cell and connection but those that the mapping names: the
# spares wired in, the loads moved to them (the eight mask clears and the clock gate's enable) and the two gates
# of the flipped REVISION bits. The written netlist drops a tie cell whose output is open, so each flipped bit's
# new cell counts as added and its old one as removed, although neither moved.
[frozen]
start = "build/eco2/results/eco2_final.def"
keep = ["netlist", "base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
except = ["spare_6_nor", "spare_6_ao22", "spare_8_nor", "spare_8_nand", "spare_8_inv_0", "spare_8_ao22",
          "_45251_", "_45253_", "_45255_", "_45257_", "_45259_", "_45261_", "_45263_", "_45265_",
          "u_mbist.u_gate.u_icg", "eco2_16", "eco2_17",
          "eco2_revision_1_high", "eco2_revision_1_low", "eco2_revision_2_high", "eco2_revision_2_low"]
reason = "release 1.6 wires in six spare cells, moves the mask clears and the gate enable to them, and moves REVISION bits 1 and 2 to their other tie cells, on M5 and below"

# METAL CHANGE
# Only the flipped bits' tie cells may count as added or removed. The nets routed again are the mapping's 17:
# six new nets, five joined, two cut, two cluster tie nets and the two REVISION bits.
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 17

# TIMING KEPT
# Each figure within 2 ps (setup, hold) or 1 ps (clocks) of release 1.4's run eco2-1: setup +44.0 ps, hold
# +11.5 ps, insertion 195.9 ps, port skew 45.1 ps, clock slew 33.1 ps.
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
min = 0.0095
max = 0.0135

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
[[goal]]
figure = "logic_power_eco3_mw"
value = "power_mw - macro_power_mw"
max = 18.10

include = ["signoff/eag-lp.limits.toml", "signoff/common.toml", "signoff/bumps.toml", "signoff/faults-metal.toml"]
design = "eco2/design-metal.json"

# The rehearsal moves REVISION bit 0 in metal on the release 1.4 final layout, so the part reads 3. The reference
# of its equivalence is the synthesis of the revision patch at 3.
[files]
synth = "build/metal/synth/eag.v"
def = "build/metal/results/metal_final.def"
gds = "build/metal/results/metal_final.gds"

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
# A metal-only change: the same cells in the same places, fill too, and no change on V2 or any layer above it.
# The written netlist drops a tie cell whose output is open, so the flipped bit's TIEHI eco2_revision_0_high
# counts as added and its TIELO eco2_revision_0_low as removed, although neither moved.
[frozen]
start = "build/eco2/results/eco2_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the rehearsal shows that a REVISION bit of release 1.4 changes on M1, V1 and M2 alone"

# METAL CHANGE
# At most the two tie cells of bit 0 (eco2_revision_0_high added, eco2_revision_0_low removed), none resized or
# moved, and no more than 10 nets routed again.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10

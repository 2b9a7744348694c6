# Planted faults of the four-macro derivative

# BENCH
# The derivative builds from its own copy of the patched sources, so the bench faults act on that copy.
[[fault]]
name = "lane_forward_late"
patch = "tests/faults/lane_forward_late_w256.patch"
fails = "bench"

[[fault]]
name = "stall_count_no_clear"
patch = "tests/faults/stall_count_no_clear_w256.patch"
fails = "bench"

# The tie pairs give REVISION, so the stale value is planted at the pairs and not in the register unit: bit 0
# back on its TIELO, so that it reads release 1.5's REVISION 8.
[[fault]]
name = "revision_stale"
patch = "tests/faults/revision_stale_w256.patch"
fails = "bench"

# LANE COUNT
# The guard planted with the eight-macro parts' rule lets four lanes elaborate. make -o keeps make from
# patching the sources again over the fault.
[[fault]]
name = "lanes_guard"
patch = "tests/faults/lanes_guard_w256.patch"
command = "make -o w256-sources w256-lanes-check"
says = "FAIL LANES=4 elaborates"

# SCAN SHIFT
# The checks on built files read a damaged copy of the file, and make -o keeps make from remaking it, because
# the copy lacks the databases that the flow stages start from.
[[fault]]
name = "scan_link_broken"
build = "python3 tests/faults/break_scan_link.py build/scan-w256/eag_rvt.v"
command = "make -o build/scan-w256/eag_rvt.v w256-scan-shift"
says = "the chain reaches nothing"
needs = ["build/scan-w256/eag_rvt.v"]

# A spare flop whose scan input leaves its tie cell must fail both the scan shift run and the floorplan check.
[[fault]]
name = "spare_loose_netlist"
build = "python3 tests/faults/loosen_spare.py build/scan-w256/eag_rvt.v"
command = "make -o build/scan-w256/eag_rvt.v w256-scan-shift"
says = "not tied"
needs = ["build/scan-w256/eag_rvt.v"]

[[fault]]
name = "spare_loose_layout"
build = "python3 tests/faults/loosen_spare.py build/w256/backend/results/7_final.def"
command = "make -o build/w256/backend/results/7_final.def w256-check-floorplan"
says = "not tied"
needs = ["build/w256/backend/results/7_final.def", "build/w256/synth/eag.v"]

# The chains are near 526 flops, so a bound of 500 stands for a chain longer than the 574 allowed, in both
# checks that trace them.
[[fault]]
name = "chain_over_bound_netlist"
build = "sed -i 's/^W256_CHAIN_MAX = 574$/W256_CHAIN_MAX = 500/' w256/checks.mk"
command = "make -o build/scan-w256/eag_rvt.v w256-scan-shift"
says = "cells, above 500"
needs = ["build/scan-w256/eag_rvt.v"]

[[fault]]
name = "chain_over_bound_layout"
build = "sed -i 's/^W256_CHAIN_MAX = 574$/W256_CHAIN_MAX = 500/' w256/checks.mk"
command = "make -o build/w256/backend/results/7_final.def w256-check-floorplan"
says = "flops, above 500"
needs = ["build/w256/backend/results/7_final.def", "build/w256/synth/eag.v"]

# FOUR-STATE RESET RUN
[[fault]]
name = "pass_ending_no_reset"
patch = "tests/faults/pass_ending_no_reset_w256.patch"
command = "make -o build/scan-w256/eag_rvt.v -o w256-sources w256-xcheck"
says = "rtl: FAIL"
needs = ["build/scan-w256/eag_rvt.v"]

# FLOORPLAN AND SCAN
[[fault]]
name = "macro_turned"
build = "python3 tests/faults/damage_def.py build/w256/backend/results/7_final.def turn-macro --master fakeram7_256x256 --orient S"
command = "make -o build/w256/backend/results/7_final.def w256-check-floorplan"
says = "FAIL macro orientation"
needs = ["build/w256/backend/results/7_final.def", "build/w256/synth/eag.v"]

# Bank 0 upright: still a legal orientation, but its pins then face the west edge.
[[fault]]
name = "macro_pins_away"
build = "python3 tests/faults/damage_def.py build/w256/backend/results/7_final.def turn-macro --master fakeram7_256x256 --orient N"
command = "make -o build/w256/backend/results/7_final.def w256-check-floorplan"
says = "FAIL macro row: g_bank[0].u_bank.u_macro has its pins on the west edge"
needs = ["build/w256/backend/results/7_final.def", "build/w256/synth/eag.v"]

# Release 1.4's rows stood under the new macros: one row across bank 0, ten rows above its lower edge.
[[fault]]
name = "row_under_macro"
build = "python3 tests/faults/damage_def.py build/w256/backend/results/7_final.def row-under-macro"
command = "make -o build/w256/backend/results/7_final.def w256-check-floorplan"
says = "FAIL rows: 1 row within the halo of g_bank[0].u_bank.u_macro"
needs = ["build/w256/backend/results/7_final.def", "build/w256/synth/eag.v"]

# And they left the new channels without rows: the west channel's rows over the macro band removed.
[[fault]]
name = "channel_without_rows"
build = "python3 tests/faults/damage_def.py build/w256/backend/results/7_final.def clear-channel --channel 0"
command = "make -o build/w256/backend/results/7_final.def w256-check-floorplan"
says = "FAIL rows: channel g_bank[0].u_bank.u_macro | g_bank[1].u_bank.u_macro lacks a row"
needs = ["build/w256/backend/results/7_final.def", "build/w256/synth/eag.v"]

# The pin-access strip of bank 1, west of it, with a VDD strap on M4 in one fault and a spare cell in the other.
[[fault]]
name = "strap_in_pin_strip"
build = "python3 tests/faults/damage_def.py build/w256/backend/results/7_final.def strap-strip --channel 0"
command = "make -o build/w256/backend/results/7_final.def w256-check-floorplan"
says = "FAIL pin strips: 1 M4 power shape in the pin strip of g_bank[1].u_bank.u_macro"
needs = ["build/w256/backend/results/7_final.def", "build/w256/synth/eag.v"]

[[fault]]
name = "spare_in_pin_strip"
build = "python3 tests/faults/damage_def.py build/w256/backend/results/7_final.def spare-strip --channel 0"
command = "make -o build/w256/backend/results/7_final.def w256-check-floorplan"
says = "in the pin strip of g_bank[1].u_bank.u_macro"
needs = ["build/w256/backend/results/7_final.def", "build/w256/synth/eag.v"]

# A spare inverter lost, on the placed layout that CI checks. The cell is gone from the DEF only, since
# the check counts each cluster's cells by the layout.
[[fault]]
name = "spare_cell_lost"
build = "python3 tests/faults/damage_def.py build/w256/layout/results/3_place.def drop-cell --cell spare_0_inv_0"
command = "make -o build/w256/layout/results/3_place.def w256-check-placed"
says = "FAIL spare clusters: cluster 0: 1 inverter cells for 2"
needs = ["build/w256/layout/results/3_place.def", "build/w256/synth/eag.v"]

[[fault]]
name = "signal_on_m8"
build = "python3 tests/faults/damage_def.py build/w256/backend/results/7_final.def route-top --net ingress_valid --layer M8"
command = "make -o build/w256/backend/results/7_final.def w256-check-floorplan"
says = "FAIL routing layers: net ingress_valid on M8"
needs = ["build/w256/backend/results/7_final.def", "build/w256/synth/eag.v"]

# SLVT SHARE
[[fault]]
name = "slvt_over_share"
build = "python3 tests/faults/damage_def.py build/w256/backend/results/7_final.def swap-vt --percent 40"
command = "python3 scripts/slvt_share.py build/w256/backend/results/7_final.def"
says = "FAIL SLVT share"
needs = ["build/w256/backend/results/7_final.def"]

# INGRESS WINDOW
# A fault's copy holds no sign-off run folder, so the ingress window is read from the sample of run eco1-1, cut
# below the derivative's bound of 30 ps.
[[fault]]
name = "ready_slack_short"
build = "python3 tests/faults/cut_ready_slack.py tests/faults/ready_sample --slack 0.025"
command = "python3 scripts/port_slack.py tests/faults/ready_sample --ready-min 0.030"
says = "FAIL func: ingress_ready has 25.0 ps of setup slack"

# HOLD BUFFER CLASSES
# The derivative's bounds are 1,900 hold buffers with the scan class at most 593: 600 more in front of scan
# inputs break the scan class's.
[[fault]]
name = "scan_holds_over"
build = "python3 tests/faults/damage_def.py build/w256/backend/results/7_final.def pad-scan --count 600"
command = "python3 scripts/hold_classes.py --def build/w256/backend/results/7_final.def --max 1900 --scan-max 593"
says = "FAIL hold buffers of the scan class"
needs = ["build/w256/backend/results/7_final.def"]

# POWER BY CLASS
# The leakage bound at SS: a fault's copy holds no sign-off output, so the split reads the committed cut of
# release 1.3's report (tests/faults/power_sample) as both corners, with one cell leaking 0.31 mW.
[[fault]]
name = "leakage_over"
build = "python3 tests/faults/raise_leakage.py tests/faults/power_sample/instances.tsv --mw 0.31"
command = "python3 scripts/power_classes.py --tsv tests/faults/power_sample/instances.tsv --def tests/faults/power_sample/eag.def --leakage-tsv tests/faults/power_sample/instances.tsv --leakage-max 0.30"
says = "FAIL cells' leakage at the other corner"

# IR WORST INSTANCES
[[fault]]
name = "ir_report_missing"
build = "rm tests/faults/ir_sample/VSS.voltage.csv"
command = "python3 scripts/ir_worst.py tests/faults/ir_sample"
says = "FAIL VSS"

# REVISION TIE PAIRS
# REVISION 9 has bit 0 on its TIEHI, so bit 0's TIELO is the unused cell that goes missing.
[[fault]]
name = "tie_unused_removed"
build = "python3 tests/faults/damage_def.py build/w256/backend/results/7_final.def drop-tie --prefix w256_ --bit 0"
command = "make -o build/w256/backend/results/7_final.def w256-check-ties"
says = "FAIL 0: w256_revision_0_low is missing from the DEF"
needs = ["build/w256/backend/results/7_final.def"]

# A neighbouring net of bit 2's gate gets an M2 wire over the unused TIEHI on every track of its row.
[[fault]]
name = "tie_access_covered"
build = "python3 tests/faults/damage_def.py build/w256/backend/results/7_final.def cover-tie --prefix w256_ --bit 2"
command = "make -o build/w256/backend/results/7_final.def w256-check-ties"
says = "FAIL 2: no free M2 access over w256_revision_2_high H"
needs = ["build/w256/backend/results/7_final.def"]

# Bit 0's gate two sites away from its pair, on the placed layout that CI checks.
[[fault]]
name = "tie_gate_apart"
build = "python3 tests/faults/damage_def.py build/w256/layout/results/3_place.def part-tie --prefix w256_ --bit 0"
command = "make -o build/w256/layout/results/3_place.def w256-check-ties-placed"
says = "does not abut the pair"
needs = ["build/w256/layout/results/3_place.def"]

# STATUS COPY CROSSING
# Mutant 90 of the sign-off run survives the bench and must fail the status-copy check.
[[fault]]
name = "status_copy_early"
patch = "tests/faults/status_copy_early_w256.patch"
command = "make -o w256-sources w256-status-copy"
says = "FAIL status copy"

# EMPTY GRID
# The derivative's grid with a pin-access strip of 0 um: the M4 pairs run up to the pin edges, and the channels' local
# M5 pairs, which step out as far as the M4 straps reach, come within 24 nm of other M5 (M5.S.1 beside bank 2's
# pin edge, seen in the deck's sampled windows). The grid check builds that grid in a folder of its own.
[[fault]]
name = "grid_without_pin_strip"
build = "sed -i 's/^W256_PIN_STRIP = 4$/W256_PIN_STRIP = 0/' w256/w256.mk"
command = "make w256-grid-check W256_DIR=build/w256-grid-fault"
says = "w256-grid-check: FAIL DRC on the empty grid"
needs = ["build/w256/src/patched", "build/w256/synth/eag.v", "build/w256/synth/inputs.stamp"]

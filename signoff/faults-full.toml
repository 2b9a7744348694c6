# Planted faults of the old outline's full layout

# BENCH
# This part builds from its own copy of the patched sources, so the bench faults act on that copy. Release 1.7's
# fault patches name release 1.7's copy, so they are applied with the path of this part's.
[[fault]]
name = "mask_bits_swapped"
build = "sed 's#build/area/src/#build/full/src/#g' tests/faults/mask_bits_swapped_area.patch | patch -p1 --batch --fuzz=0"
fails = "bench"

# The tie pairs give REVISION, so the stale value is planted at the pairs: bit 0 back on its TIEHI, which reads
# release 1.7's 7.
[[fault]]
name = "revision_stale"
build = 'sed -i -e "s/area_revision_0_high (.H());/area_revision_0_high (.H(area_revision_0));/" -e "s/area_revision_0_low (.L(area_revision_0));/area_revision_0_low (.L());/" build/full/src/rtl/eag.v'
fails = "bench"

# SCAN SHIFT
# The checks on built files read a damaged copy of the file, and the check targets take the built files as they
# are, because the copy lacks the databases that the flow stages start from.
[[fault]]
name = "scan_link_broken"
build = "python3 tests/faults/break_scan_link.py build/scan-full/eag_rvt.v"
command = "make full-scan-shift"
says = "the chain reaches nothing"
needs = ["build/scan-full/eag_rvt.v"]

# A spare flop whose scan input leaves its tie cell must fail both the scan shift run and the floorplan check.
[[fault]]
name = "spare_loose_netlist"
build = "python3 tests/faults/loosen_spare.py build/scan-full/eag_rvt.v"
command = "make full-scan-shift"
says = "not tied"
needs = ["build/scan-full/eag_rvt.v"]

[[fault]]
name = "spare_loose_layout"
build = "python3 tests/faults/loosen_spare.py build/full/backend/results/7_final.def"
command = "make full-check-floorplan"
says = "not tied"
needs = ["build/full/backend/results/7_final.def", "build/full/synth/eag.v"]

# The chains are near 530 flops, so a bound of 500 stands for a chain longer than the 574 allowed, in both
# checks that trace them.
[[fault]]
name = "chain_over_bound_netlist"
build = "sed -i 's/^AREA_CHAIN_MAX = 574$/AREA_CHAIN_MAX = 500/' area/checks.mk"
command = "make full-scan-shift"
says = "cells, above 500"
needs = ["build/scan-full/eag_rvt.v"]

[[fault]]
name = "chain_over_bound_layout"
build = "sed -i 's/^AREA_CHAIN_MAX = 574$/AREA_CHAIN_MAX = 500/' area/checks.mk"
command = "make full-check-floorplan"
says = "flops, above 500"
needs = ["build/full/backend/results/7_final.def", "build/full/synth/eag.v"]

# FOUR-STATE RESET RUN
[[fault]]
name = "pass_ending_no_reset"
build = "sed 's#build/area/src/#build/full/src/#g' tests/faults/pass_ending_no_reset_area.patch | patch -p1 --batch --fuzz=0"
command = "make full-xcheck"
says = "rtl: FAIL"
needs = ["build/scan-full/eag_rvt.v"]

# OUTLINE
# Release 1.7's height on the same width: the die is 28 um too low for release 1.6's outline.
[[fault]]
name = "die_new_height"
build = "python3 tests/faults/damage_def.py build/full/backend/results/7_final.def die-height --height 110.97"
command = "make full-check-floorplan"
says = "FAIL outline: die 208.575 x 110.970 um"
needs = ["build/full/backend/results/7_final.def", "build/full/synth/eag.v"]

# Bank 0's low macro one legal step (2.16 um) below the north edge.
[[fault]]
name = "macro_not_flush"
build = "python3 tests/faults/damage_def.py build/full/backend/results/7_final.def shift-macro --master fakeram_256x128 --dy -2.16"
command = "make full-check-floorplan"
says = "FAIL macro row: g_bank[0].u_bank.u_low.u_macro lower edge at y"
needs = ["build/full/backend/results/7_final.def", "build/full/synth/eag.v"]

# FLOORPLAN AND SCAN
[[fault]]
name = "macro_turned"
build = "python3 tests/faults/damage_def.py build/full/backend/results/7_final.def turn-macro --master fakeram_256x128 --orient S"
command = "make full-check-floorplan"
says = "FAIL macro orientation"
needs = ["build/full/backend/results/7_final.def", "build/full/synth/eag.v"]

# Bank 0's high macro upright: still a legal orientation, but its pins then face the low group's last macro.
[[fault]]
name = "macro_pins_away"
build = "python3 tests/faults/damage_def.py build/full/backend/results/7_final.def turn-macro --master fakeram_256x128 --orient N"
command = "make full-check-floorplan"
says = "whose pins are on its west edge"
needs = ["build/full/backend/results/7_final.def", "build/full/synth/eag.v"]

# The rows must stay out of the macros and fill the channels over the whole macro band.
[[fault]]
name = "row_under_macro"
build = "python3 tests/faults/damage_def.py build/full/backend/results/7_final.def row-under-macro --master fakeram_256x128"
command = "make full-check-floorplan"
says = "FAIL rows: 1 row within the halo of g_bank[0].u_bank.u_low.u_macro"
needs = ["build/full/backend/results/7_final.def", "build/full/synth/eag.v"]

[[fault]]
name = "channel_without_rows"
build = "python3 tests/faults/damage_def.py build/full/backend/results/7_final.def clear-channel --master fakeram_256x128 --channel 0"
command = "make full-check-floorplan"
says = "FAIL rows: channel g_bank[0].u_bank.u_low.u_macro | g_bank[1].u_bank.u_low.u_macro lacks a row"
needs = ["build/full/backend/results/7_final.def", "build/full/synth/eag.v"]

# The pin-access strip west of bank 1's low macro, with a VDD strap on M4 over a pin track in one fault and a
# spare cell in the other.
[[fault]]
name = "strap_over_pin_track"
build = "python3 tests/faults/damage_def.py build/full/backend/results/7_final.def strap-strip --master fakeram_256x128 --channel 0"
command = "make full-check-floorplan"
says = "FAIL pin strips: 1 M4 power shape over a pin track in the pin strip of g_bank[1].u_bank.u_low.u_macro"
needs = ["build/full/backend/results/7_final.def", "build/full/synth/eag.v"]

[[fault]]
name = "spare_in_pin_strip"
build = "python3 tests/faults/damage_def.py build/full/backend/results/7_final.def spare-strip --master fakeram_256x128 --channel 0"
command = "make full-check-floorplan"
says = "in the pin strip of g_bank[1].u_bank.u_low.u_macro"
needs = ["build/full/backend/results/7_final.def", "build/full/synth/eag.v"]

# A spare inverter lost, on the placed layout. The cell is gone from the DEF only, since the check counts each
# cluster's cells by the layout.
[[fault]]
name = "spare_cell_lost"
build = "python3 tests/faults/damage_def.py build/full/layout/results/3_place.def drop-cell --cell spare_0_inv_0"
command = "make full-check-placed"
says = "FAIL spare clusters: cluster 0: 1 inverter cells for 2"
needs = ["build/full/layout/results/3_place.def", "build/full/synth/eag.v"]

[[fault]]
name = "signal_on_m8"
build = "python3 tests/faults/damage_def.py build/full/backend/results/7_final.def route-top --net ingress_valid --layer M8"
command = "make full-check-floorplan"
says = "FAIL routing layers: net ingress_valid on M8"
needs = ["build/full/backend/results/7_final.def", "build/full/synth/eag.v"]

# SLVT SHARE
[[fault]]
name = "slvt_over_share"
build = "python3 tests/faults/damage_def.py build/full/backend/results/7_final.def swap-vt --percent 40"
command = "python3 scripts/slvt_share.py build/full/backend/results/7_final.def"
says = "FAIL SLVT share"
needs = ["build/full/backend/results/7_final.def"]

# HOLD BUFFER CLASSES
# The bounds are 1,900 hold buffers with the scan class at most 593: 600 more in front of scan inputs break the
# scan class's.
[[fault]]
name = "scan_holds_over"
build = "python3 tests/faults/damage_def.py build/full/backend/results/7_final.def pad-scan --count 600"
command = "python3 scripts/hold_classes.py --def build/full/backend/results/7_final.def --max 1900 --scan-max 593"
says = "FAIL hold buffers of the scan class"
needs = ["build/full/backend/results/7_final.def"]

# The port-slack, leakage and IR-report checks read sign-off run folders, which a fault's copy does not hold, so
# release 1.7's faults on the committed samples stand for them: the scripts and bounds are the same.

# REVISION TIE PAIRS
# Bit 1 moved back onto its TIELO, as a metal revision would move it: the pairs then read 4, release 1.6's code.
[[fault]]
name = "tie_wrong_revision"
build = "python3 tests/faults/damage_def.py build/full/backend/results/7_final.def flip-tie --prefix area_ --bit 1"
command = "make full-check-ties"
says = "FAIL 1: area_revision_1_low is used, so the bit reads 0, where REVISION 6 gives 1"
needs = ["build/full/backend/results/7_final.def"]

# REVISION 6 has bit 0 on its TIELO, so bit 0's TIEHI is the unused cell that goes missing.
[[fault]]
name = "tie_unused_removed"
build = "python3 tests/faults/damage_def.py build/full/backend/results/7_final.def drop-tie --prefix area_ --bit 0"
command = "make full-check-ties"
says = "FAIL 0: area_revision_0_high is missing from the DEF"
needs = ["build/full/backend/results/7_final.def"]

# A neighbouring net of bit 2's gate gets an M2 wire over the unused TIELO on every track of its row.
[[fault]]
name = "tie_access_covered"
build = "python3 tests/faults/damage_def.py build/full/backend/results/7_final.def cover-tie --prefix area_ --bit 2"
command = "make full-check-ties"
says = "FAIL 2: no free M2 access over area_revision_2_low L"
needs = ["build/full/backend/results/7_final.def"]

# Bit 0's gate two sites away from its pair, on the placed layout.
[[fault]]
name = "tie_gate_apart"
build = "python3 tests/faults/damage_def.py build/full/layout/results/3_place.def part-tie --prefix area_ --bit 0"
command = "make full-check-ties-placed"
says = "does not abut the pair"
needs = ["build/full/layout/results/3_place.def"]

# STATUS COPY CROSSING
# A status copy that loads at other edges shows the same values at the ports, only sooner, so the bench passes
# and the status-copy check must fail.
[[fault]]
name = "status_copy_early"
build = "sed 's#build/area/src/#build/full/src/#g' tests/faults/status_copy_early_area.patch | patch -p1 --batch --fuzz=0"
command = "make full-status-copy"
says = "FAIL status copy"

# BENCH
# Release 1.4 builds from its own copy of the patched sources, so the bench faults act on that copy.
[[fault]]
name = "lane_forward_late"
patch = "tests/faults/lane_forward_late_eco2.patch"
fails = "bench"

[[fault]]
name = "stall_count_no_clear"
patch = "tests/faults/stall_count_no_clear_eco2.patch"
fails = "bench"

[[fault]]
name = "revision_stale"
patch = "tests/faults/revision_stale_eco2.patch"
fails = "bench"

# SCAN SHIFT
[[fault]]
name = "scan_link_broken"
build = "python3 tests/faults/break_scan_link.py build/scan-eco2/eag_rvt.v"
command = "make -o build/scan-eco2/eag_rvt.v eco2-scan-shift"
says = "the chain reaches nothing"
needs = ["build/scan-eco2/eag_rvt.v"]

# A spare flop whose scan input leaves its tie cell must fail both the scan shift run and the floorplan check.
[[fault]]
name = "spare_loose_netlist"
build = "python3 tests/faults/loosen_spare.py build/scan-eco2/eag_rvt.v"
command = "make -o build/scan-eco2/eag_rvt.v eco2-scan-shift"
says = "not tied"
needs = ["build/scan-eco2/eag_rvt.v"]

[[fault]]
name = "spare_loose_layout"
build = "python3 tests/faults/loosen_spare.py build/eco2/results/eco2_final.def"
command = "make -o build/eco2/results/eco2_final.def eco2-check-floorplan"
says = "not tied"
needs = ["build/eco2/results/eco2_final.def", "build/eco2/synth/eag.v"]

# FOUR-STATE RESET RUN
[[fault]]
name = "pass_ending_no_reset"
patch = "tests/faults/pass_ending_no_reset_eco2.patch"
command = "make -o build/scan-eco2/eag_rvt.v -o eco2-sources eco2-xcheck"
says = "rtl: FAIL"
needs = ["build/scan-eco2/eag_rvt.v"]

# FLOORPLAN AND SCAN
[[fault]]
name = "macro_turned"
build = "python3 tests/faults/damage_def.py build/eco2/results/eco2_final.def turn-macro --orient S"
command = "make -o build/eco2/results/eco2_final.def eco2-check-floorplan"
says = "FAIL macro orientation"
needs = ["build/eco2/results/eco2_final.def", "build/eco2/synth/eag.v"]

[[fault]]
name = "signal_on_m8"
build = "python3 tests/faults/damage_def.py build/eco2/results/eco2_final.def route-top --net ingress_valid --layer M8"
command = "make -o build/eco2/results/eco2_final.def eco2-check-floorplan"
says = "FAIL routing layers: net ingress_valid on M8"
needs = ["build/eco2/results/eco2_final.def", "build/eco2/synth/eag.v"]

# SLVT SHARE
[[fault]]
name = "slvt_over_share"
build = "python3 tests/faults/damage_def.py build/eco2/results/eco2_final.def swap-vt --percent 40"
command = "python3 scripts/slvt_share.py build/eco2/results/eco2_final.def"
says = "FAIL SLVT share"
needs = ["build/eco2/results/eco2_final.def"]

# INGRESS WINDOW
# A fault's copy holds no sign-off run folder, so the ingress window is read from the sample of run eco1-1, cut
# below release 1.3's bound of 30 ps.
[[fault]]
name = "ready_slack_short"
build = "python3 tests/faults/cut_ready_slack.py tests/faults/ready_sample --slack 0.025"
command = "python3 scripts/port_slack.py tests/faults/ready_sample"
says = "FAIL func: ingress_ready has 25.0 ps of setup slack"

# HOLD BUFFER CLASSES
# Release 1.4's bound is 1,200 hold buffers: 30 more in front of scan inputs break it.
[[fault]]
name = "hold_buffers_over"
build = "python3 tests/faults/damage_def.py build/eco2/results/eco2_final.def pad-scan --count 30"
command = "python3 scripts/hold_classes.py --def build/eco2/results/eco2_final.def --max 1200 --scan-max 593"
says = "FAIL hold buffers"
needs = ["build/eco2/results/eco2_final.def"]

# REVISION TIE PAIRS
# The check reads a damaged copy of the final DEF, and make -o keeps make from remaking it. Release 1.4 has
# bit 0 on its TIELO, so its TIEHI is the unused cell that goes missing.
[[fault]]
name = "tie_unused_removed"
build = "python3 tests/faults/damage_def.py build/eco2/results/eco2_final.def drop-tie --bit 0"
command = "make -o build/eco2/results/eco2_final.def eco2-check-ties"
says = "FAIL 0: eco2_revision_0_high is missing from the DEF"
needs = ["build/eco2/results/eco2_final.def"]

# A neighbouring net of bit 2's gate gets an M2 wire over the unused TIEHI on every track of its row.
[[fault]]
name = "tie_access_covered"
build = "python3 tests/faults/damage_def.py build/eco2/results/eco2_final.def cover-tie --bit 2"
command = "make -o build/eco2/results/eco2_final.def eco2-check-ties"
says = "FAIL 2: no free M2 access over eco2_revision_2_high H"
needs = ["build/eco2/results/eco2_final.def"]

# The ingress window within 2 ps of the reference run: the sample's figures are run eco1-1's, and a ready path
# 3.4 ps shorter, still above the 30 ps bound, breaks the window.
[[fault]]
name = "ready_slack_moved"
build = "python3 tests/faults/cut_ready_slack.py tests/faults/ready_sample --slack 0.035"
command = "python3 scripts/port_slack.py tests/faults/ready_sample --reference 75.0 13.4 38.4 --within 2"
says = "ingress_ready setup is +35.0 ps, more than 2 ps from +38.4 ps"

# BENCH
# The grade builds from the patched release 1.1 sources, so the bench faults of release 1.1 serve unchanged.
[[fault]]
name = "lane_forward_late"
patch = "tests/faults/lane_forward_late_eco1.patch"
fails = "bench"

[[fault]]
name = "stall_count_no_clear"
patch = "tests/faults/stall_count_no_clear.patch"
fails = "bench"

# SCAN SHIFT
# The checks on built files read a damaged copy of the file, and make -o keeps make from remaking it, because
# the copy lacks the databases that the flow stages start from.
[[fault]]
name = "scan_link_broken"
build = "python3 tests/faults/break_scan_link.py build/scan-grade/eag_rvt.v"
command = "make -o build/scan-grade/eag_rvt.v grade-scan-shift"
says = "the chain reaches nothing"
needs = ["build/scan-grade/eag_rvt.v"]

# FOUR-STATE RESET RUN
[[fault]]
name = "pass_ending_no_reset"
patch = "tests/faults/pass_ending_no_reset_eco1.patch"
command = "make -o build/scan-grade/eag_rvt.v -o eco-sources grade-xcheck"
says = "rtl: FAIL"
needs = ["build/scan-grade/eag_rvt.v"]

# FLOORPLAN AND SCAN
# The grade's layout is built afresh and holds no spare cells, so the spare-cell faults of release 1.1 have
# nothing to act on here.
[[fault]]
name = "macro_turned"
build = "python3 tests/faults/damage_def.py build/grade/backend/results/7_final.def turn-macro --orient S"
command = "make -o build/grade/backend/results/7_final.def grade-check-floorplan"
says = "FAIL macro orientation"
needs = ["build/grade/backend/results/7_final.def", "build/grade/synth/eag.v"]

[[fault]]
name = "pin_off_edge"
build = "python3 tests/faults/damage_def.py build/grade/backend/results/7_final.def move-pin --pin ingress_valid"
command = "make -o build/grade/backend/results/7_final.def grade-check-floorplan"
says = "FAIL pin sides: ingress_valid on no edge"
needs = ["build/grade/backend/results/7_final.def", "build/grade/synth/eag.v"]

[[fault]]
name = "signal_on_m8"
build = "python3 tests/faults/damage_def.py build/grade/backend/results/7_final.def route-top --net ingress_valid --layer M8"
command = "make -o build/grade/backend/results/7_final.def grade-check-floorplan"
says = "FAIL routing layers: net ingress_valid on M8"
needs = ["build/grade/backend/results/7_final.def", "build/grade/synth/eag.v"]

# SLVT SHARE
[[fault]]
name = "slvt_over_share"
build = "python3 tests/faults/damage_def.py build/grade/backend/results/7_final.def swap-vt --percent 40"
command = "python3 scripts/slvt_share.py build/grade/backend/results/7_final.def"
says = "FAIL SLVT share"
needs = ["build/grade/backend/results/7_final.def"]

# INGRESS WINDOW
# A fault's copy holds no sign-off run folder, so the ingress window is read from the sample of run eco1-1.
# The grade keeps 20 ps on ingress_ready, so the sample is cut to 15 ps.
[[fault]]
name = "ready_slack_short"
build = "python3 tests/faults/cut_ready_slack.py tests/faults/ready_sample --slack 0.015"
command = "python3 scripts/port_slack.py tests/faults/ready_sample --ready-min 0.020"
says = "FAIL func: ingress_ready has 15.0 ps of setup slack"

# IR WORST INSTANCES
[[fault]]
name = "ir_report_missing"
build = "rm tests/faults/ir_sample/VSS.voltage.csv"
command = "python3 scripts/ir_worst.py tests/faults/ir_sample"
says = "FAIL VSS"

# LANE COUNT
[[fault]]
name = "lanes_range"
patch = "tests/faults/lanes_range.patch"
command = "make lanes-check"
says = "FAIL LANES=5 elaborates"

# HOLD BUFFER CLASSES
[[fault]]
name = "def_without_nets"
build = "python3 tests/faults/damage_def.py build/grade/backend/results/7_final.def drop-nets"
command = "python3 scripts/hold_classes.py --def build/grade/backend/results/7_final.def"
says = "no COMPONENTS or NETS section read"
needs = ["build/grade/backend/results/7_final.def"]

# The planted faults of release 1.0, aimed at the release 1.1 sources and layout, and the faults of the
# ECO's own checks. The patches with the _eco1 suffix are those of release 1.0 with their paths moved into the
# patched copy of the RTL.

# BENCH
[[fault]]
name = "lane_forward_late"
patch = "tests/faults/lane_forward_late_eco1.patch"
fails = "bench"

# The stall count of release 1.1 must clear with the sticky flags.
[[fault]]
name = "stall_count_no_clear"
patch = "tests/faults/stall_count_no_clear.patch"
fails = "bench"

# SCAN SHIFT
# The checks on built files read a damaged copy of the file, and make -o keeps make from remaking it, because
# the copy lacks the databases that the flow stages start from.
[[fault]]
name = "scan_link_broken"
build = "python3 tests/faults/break_scan_link.py build/scan-eco1/eag_rvt.v"
command = "make -o build/scan-eco1/eag_rvt.v eco-scan-shift"
says = "the chain reaches nothing"
needs = ["build/scan-eco1/eag_rvt.v"]

# FOUR-STATE RESET RUN
[[fault]]
name = "pass_ending_no_reset"
patch = "tests/faults/pass_ending_no_reset_eco1.patch"
command = "make -o build/scan-eco1/eag_rvt.v -o eco-sources eco-xcheck"
says = "rtl: FAIL"
needs = ["build/scan-eco1/eag_rvt.v"]

# FLOORPLAN AND SCAN
[[fault]]
name = "macro_turned"
build = "python3 tests/faults/damage_def.py build/eco1/results/eco1_final.def turn-macro --orient S"
command = "make -o build/eco1/results/eco1_final.def eco-check-floorplan"
says = "FAIL macro orientation"
needs = ["build/eco1/results/eco1_final.def", "build/synth/eag.v"]

[[fault]]
name = "pin_off_edge"
build = "python3 tests/faults/damage_def.py build/eco1/results/eco1_final.def move-pin --pin ingress_valid"
command = "make -o build/eco1/results/eco1_final.def eco-check-floorplan"
says = "FAIL pin sides: ingress_valid on no edge"
needs = ["build/eco1/results/eco1_final.def", "build/synth/eag.v"]

[[fault]]
name = "signal_on_m8"
build = "python3 tests/faults/damage_def.py build/eco1/results/eco1_final.def route-top --net ingress_valid --layer M8"
command = "make -o build/eco1/results/eco1_final.def eco-check-floorplan"
says = "FAIL routing layers: net ingress_valid on M8"
needs = ["build/eco1/results/eco1_final.def", "build/synth/eag.v"]

# SPARE CELLS
# A spare flop whose scan input is left loose must fail the scan shift run and the floorplan check, which skip
# only spares with both scan pins tied.
[[fault]]
name = "spare_scan_input_loose"
build = "python3 tests/faults/loosen_spare.py build/scan-eco1/eag_rvt.v"
command = "make -o build/scan-eco1/eag_rvt.v eco-scan-shift"
says = "on no chain, SI not tied"
needs = ["build/scan-eco1/eag_rvt.v"]

[[fault]]
name = "spare_scan_input_loose_def"
build = "python3 tests/faults/loosen_spare.py build/eco1/results/eco1_final.def"
command = "make -o build/eco1/results/eco1_final.def eco-check-floorplan"
says = "on no chain, SI not tied"
needs = ["build/eco1/results/eco1_final.def", "build/synth/eag.v"]

# SLVT SHARE
[[fault]]
name = "slvt_over_share"
build = "python3 tests/faults/damage_def.py build/eco1/results/eco1_final.def swap-vt --percent 40"
command = "python3 scripts/slvt_share.py build/eco1/results/eco1_final.def"
says = "FAIL SLVT share"
needs = ["build/eco1/results/eco1_final.def"]

# INGRESS WINDOW
# A fault's copy holds no sign-off run folder, so the ingress window is read from a sample of the worst rows of
# each kind, taken from the timing tables of run eco1-1.
[[fault]]
name = "ready_slack_short"
build = "python3 tests/faults/cut_ready_slack.py tests/faults/ready_sample --slack 0.020"
command = "python3 scripts/port_slack.py tests/faults/ready_sample"
says = "FAIL func: ingress_ready has 20.0 ps of setup slack"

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
build = "python3 tests/faults/damage_def.py build/eco1/results/eco1_final.def drop-nets"
command = "python3 scripts/hold_classes.py --def build/eco1/results/eco1_final.def"
says = "no COMPONENTS or NETS section read"
needs = ["build/eco1/results/eco1_final.def"]

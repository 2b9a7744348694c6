# BENCH
[[fault]]
name = "lane_forward_late"
patch = "tests/faults/lane_forward_late.patch"
fails = "bench"

# SCAN SHIFT
# The checks on built files read a damaged copy of the file, and make -o keeps make from remaking it, because
# the copy lacks the databases that the flow stages start from.
[[fault]]
name = "scan_link_broken"
build = "python3 tests/faults/break_scan_link.py build/scan/eag_rvt.v"
command = "make -o build/scan/eag_rvt.v scan-shift"
says = "the chain reaches nothing"
needs = ["build/scan/eag_rvt.v"]

# FOUR-STATE RESET RUN
[[fault]]
name = "pass_ending_no_reset"
patch = "tests/faults/pass_ending_no_reset.patch"
command = "make -o build/scan/eag_rvt.v xcheck"
says = "rtl: FAIL"
needs = ["build/scan/eag_rvt.v"]

# FLOORPLAN AND SCAN
[[fault]]
name = "macro_turned"
build = "python3 tests/faults/damage_def.py build/layout/results/3_place.def turn-macro --orient S"
command = "make -o build/layout/results/3_place.def check-floorplan"
says = "FAIL macro orientation"
needs = ["build/layout/results/3_place.def", "build/synth/eag.v"]

[[fault]]
name = "pin_off_edge"
build = "python3 tests/faults/damage_def.py build/layout/results/3_place.def move-pin --pin ingress_valid"
command = "make -o build/layout/results/3_place.def check-floorplan"
says = "FAIL pin sides: ingress_valid on no edge"
needs = ["build/layout/results/3_place.def", "build/synth/eag.v"]

[[fault]]
name = "signal_on_m8"
build = "python3 tests/faults/damage_def.py build/layout/results/3_place.def route-top --net ingress_valid --layer M8"
command = "make -o build/layout/results/3_place.def check-floorplan"
says = "FAIL routing layers: net ingress_valid on M8"
needs = ["build/layout/results/3_place.def", "build/synth/eag.v"]

# SLVT SHARE
[[fault]]
name = "slvt_over_share"
build = "python3 tests/faults/damage_def.py build/backend/results/7_final.def swap-vt --percent 40"
command = "python3 scripts/slvt_share.py build/backend/results/7_final.def"
says = "FAIL SLVT share"
needs = ["build/backend/results/7_final.def"]

# IR WORST INSTANCES
# A fault's copy holds no sign-off run folder, so the list is read from a sample of twelve instances a rail,
# taken from the voltage reports of run signoff-4.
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
build = "python3 tests/faults/damage_def.py build/backend/results/7_final.def drop-nets"
command = "python3 scripts/hold_classes.py --def build/backend/results/7_final.def"
says = "no COMPONENTS or NETS section read"
needs = ["build/backend/results/7_final.def"]

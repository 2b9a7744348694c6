# RELEASE 1.7 CHECKS
# The project's own checks on the smaller outline, with its die, macro row, tie pair names and bounds.
AREA_CHAIN_MAX = 574
AREA_HOLD_BUFFERS_MAX = 1900
AREA_SCAN_HOLD_BUFFERS_MAX = 593
AREA_READY_MIN = 0.030
AREA_LEAKAGE_MAX = 0.30
AREA_MACRO_MW = 0.79

# The checks take the final files as built, so that make judges no layout stage on their account. The scan
# netlist is made without these, because make would then keep a netlist written from an earlier layout.
AREA_AS_BUILT = $(foreach kind,odb def v gds,-o $(AREA_FINAL).$(kind))

# FLOORPLAN AND SCAN CHECK
# The outline is its own target: the check holds the die to 208.575 um by AREA_HEIGHT and reports the
# utilization without judging it. Release 1.4's macros stand at 54.0 um in its 139.05 um die; flush with the
# north edge of the lower die they stand lower by the height taken off. Release 1.4's grid runs its M4 straps
# through the pin-access strips between the pin rows, so a strap there passes while it keeps the wide-metal
# spacing to every pin, and only the spares keep out of the strip. No chain may be longer than release 1.1's
# longest, 574 flops.
AREA_DIE_WIDTH = 208.575
AREA_MACRO_BOTTOM = $(shell awk 'BEGIN { printf "%.3f", 54.0 - (139.05 - $(AREA_HEIGHT)) }')

AREA_FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --netlist $(AREA_SYNTH) --lef-dir $(PLATFORM_DIR)/lef \
  --die $(AREA_DIE_WIDTH) $(AREA_HEIGHT) --channel $(MACRO_CHANNEL) --halo $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y) \
  --layers $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) --chains $(SCAN_CHAINS) --chain-max $(AREA_CHAIN_MAX) \
  --macros 8 fakeram_256x128 --macro-bottom $(AREA_MACRO_BOTTOM) --rows --pin-strip $(AREA_PIN_STRIP) \
  --straps-between-pins --spare-set

area-check-floorplan: $(AREA_FINAL).def
	$(AREA_FLOORPLAN_CHECK) --def $<

# The placed layout, in CI
area-check-placed: $(AREA_PLACED).def
	$(AREA_FLOORPLAN_CHECK) --def $<

.PHONY: area-check-floorplan area-check-placed

# REVISION TIE PAIRS
# Release 1.4's rule at REVISION 7: each gate abuts its pair with the used cell outermost. The placed layout is
# checked for places and connections only, since it has no wiring yet.
AREA_TIE_CHECK = $(PYTHON) scripts/check_tie_pairs.py --lef-dir $(PLATFORM_DIR)/lef --prefix area_ \
  --revision $(AREA_REVISION) --abut-gate

area-check-ties: $(AREA_FINAL).def
	$(AREA_TIE_CHECK) --def $<

area-check-ties-placed: $(AREA_PLACED).def
	$(AREA_TIE_CHECK) --def $< --placed

.PHONY: area-check-ties area-check-ties-placed

# EQUIVALENCE
# The final netlist against the synthesis of release 1.7's RTL. The inner make takes the netlist as built.
area-equivalence: $(AREA_FINAL).v area-synth
	$(MAKE) --no-print-directory -o $< equivalence EQ_NETLIST=$< EQ_DIR=$(BUILD)/equivalence-area \
	  DESIGN_JSON=$(AREA_DESIGN_JSON) SYNTH_DIR=$(AREA_SYNTH_DIR)

.PHONY: area-equivalence

# POWER BY CLASS
# Release 1.3's split, with its macro adjustment, on this layout's power run, and the leakage bound at SS.
area-power: $(AREA_FINAL).def
	$(MAKE) --no-print-directory lp-power LP_POWER_CONFIG=$(AREA_SIGNOFF_CONFIG) LP_POWER_DEF=$< LP_POWER_NAME=area \
	  LP_POWER_MACRO_MW=$(AREA_MACRO_MW) LP_POWER_LEAKAGE_MAX=$(AREA_LEAKAGE_MAX)

.PHONY: area-power

# STATUS COPY CROSSING
# Release 1.1's status-copy check, bound into release 1.7's RTL under its bench with release 1.6's macro model,
# every run at its one clock period. The RTL places the tie cells, so the kit's models of them are read too.
# The bench is built again when a source file changes, so that a patched copy is not judged by an old build.
AREA_CHECK_DIR = build/area/checks/status_copy
AREA_CHECK_MODELS = $(filter-out %/fakeram_256x128.v,$(sort $(wildcard $(AREA_SOURCE_DIR)/tb/models/*.v))) \
  eco3/models/fakeram_256x128.v $(W256_RTL_CELLS)
AREA_DESIGN_FILES = $(shell python3 -c 'import json; d = json.load(open("$(AREA_DESIGN_JSON)")); print(" ".join(d["files"] + d["bench"]["files"]))')
AREA_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(entry.replace(" ", ",") for entry in json.load(open("$(AREA_DESIGN_JSON)"))["bench"]["plusargs"]))')

$(AREA_CHECK_DIR)/bench: $(AREA_SOURCE_DIR)/patched $(AREA_DESIGN_FILES) tests/bench/eag_status_copy_check.sv \
  $(AREA_DESIGN_JSON) eco3/models/fakeram_256x128.v
	rm -rf $(@D)/obj
	mkdir -p $(@D)
	$(ECO_CHECK_VERILATOR) --top-module eag_tb --Mdir $(@D)/obj -o $(abspath $@) \
	  $(AREA_CHECK_MODELS) $(AREA_DESIGN_FILES) tests/bench/eag_status_copy_check.sv \
	  > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

area-status-copy: $(AREA_CHECK_DIR)/bench
	@set -e; for run in $(AREA_BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d + | tr = _); \
	  $(call eco_check_run,$<,$(AREA_CHECK_DIR)/$$name.log,$$(echo $$run | tr , ' ') +period_ns=1.111,status copy $$run); \
	done

.PHONY: area-status-copy

# CHECKS WHILE WORKING
# The project's checks on the current layout, without a sign-off run. The power, port-slack and IR checks read
# sign-off run folders, so they are left to the sign-off target.
area-checks: area-layout area-synth
	$(MAKE) $(AREA_SIM_DIR)/eag_rvt.v
	$(MAKE) $(AREA_AS_BUILT) -o $(AREA_SIM_DIR)/eag_rvt.v area-scan-shift area-xcheck area-check-floorplan \
	  area-check-ties
	$(PYTHON) scripts/slvt_share.py $(AREA_FINAL).def
	$(PYTHON) scripts/hold_classes.py --def $(AREA_FINAL).def --max $(AREA_HOLD_BUFFERS_MAX) \
	  --scan-max $(AREA_SCAN_HOLD_BUFFERS_MAX)
	$(MAKE) $(AREA_AS_BUILT) area-equivalence
	$(MAKE) area-status-copy

.PHONY: area-checks

# SIGN-OFF
# Release 1.7: the committed bump feed points against the layout that they come from, the scan netlist, the power
# by class, the sign-off run, the checks on the netlist with release 1.3's bounds (ingress_ready at least 30 ps, at
# most 1,900 hold buffers with the scan class at most 593), the equivalence with release 1.7's RTL, the
# status-copy run and the hand-off views. Clock insertion, skew and slew are sign-off's
# goals. The BIST runs on the final netlist are sign-off's gatesim runs of the bench.
signoff-area: area-layout area-synth
	$(MAKE) $(AREA_AS_BUILT) area-bumps-check
	$(MAKE) $(AREA_SIM_DIR)/eag_rvt.v
	$(MAKE) $(AREA_AS_BUILT) area-power
	signoff run $(AREA_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
	$(MAKE) $(AREA_AS_BUILT) -o $(AREA_SIM_DIR)/eag_rvt.v area-scan-shift area-xcheck area-check-floorplan \
	  area-check-ties
	$(PYTHON) scripts/slvt_share.py $(AREA_FINAL).def
	$(PYTHON) scripts/ir_worst.py $(SIGNOFF_DIR)/eag-area/ir
	$(PYTHON) scripts/port_slack.py $(SIGNOFF_DIR)/eag-area --ready-min $(AREA_READY_MIN)
	$(PYTHON) scripts/hold_classes.py --def $(AREA_FINAL).def --max $(AREA_HOLD_BUFFERS_MAX) \
	  --scan-max $(AREA_SCAN_HOLD_BUFFERS_MAX)
	$(MAKE) $(AREA_AS_BUILT) area-equivalence
	$(MAKE) area-status-copy
	$(MAKE) handoff-area

.PHONY: signoff-area

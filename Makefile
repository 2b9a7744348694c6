.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all layout floorplan pdn place check-floorplan picture clean-layout gates model-check lanes-check bench eco-bench mutants early test ci handoff signoff signoff-eag equivalence-placed FORCE

BUILD ?= build
LAYOUT_DIR ?= $(BUILD)/layout
RESULTS = $(LAYOUT_DIR)/results
REPORTS = $(LAYOUT_DIR)/reports
LOGS = $(LAYOUT_DIR)/logs
STAMPS = $(LAYOUT_DIR)/stamps
FLOW = flow

-include tools/synth.mk
include tools/layout.mk
-include tools/sim.mk
-include tools/backend.mk

# DESIGN
export DESIGN_NAME = eag
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export SYNTH_NETLIST_FILES ?= $(SYNTH_NETLIST)
export SDC_FILE ?= constraints/eag.sdc
export REPORTS_DIR = $(REPORTS)

# FLOORPLAN
export CORE_UTILIZATION = 54
export DIE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 1.08
export MACRO_CHANNEL = 15
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 1.08
export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 20
export MACRO_GROUPS = *.u_low.* *.u_high.*
export SCAN_EXCLUDE = u_*_reset.stage*
export WEST_EDGE_CELLS = u_ingress*
export EAST_EDGE_CELLS = u_egress*
export EDGE_REGION_DENSITY = 0.35
FLOORPLAN_SETTINGS = $(CORE_UTILIZATION) $(DIE_ASPECT_RATIO) $(CORE_MARGIN) $(MACRO_CHANNEL) \
  $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y) $(PLACE_SITE) $(TAP_CELL_NAME) $(TAP_DISTANCE) $(MACRO_GROUPS) \
  $(SCAN_EXCLUDE) $(WEST_EDGE_CELLS) $(EAST_EDGE_CELLS) $(EDGE_REGION_DENSITY)$(if $(READY_COPY), READY_COPY=$(READY_COPY))$(if $(MACRO_CHANNEL_WIDTH), \
  MACRO_CHANNEL_WIDTH=$(MACRO_CHANNEL_WIDTH))$(if $(CHANNEL_SOUTH_MOUTH), CHANNEL_SOUTH_MOUTH=$(CHANNEL_SOUTH_MOUTH))$(if $(EGRESS_LOGIC_REGION), \
  EGRESS_LOGIC_REGION=$(EGRESS_LOGIC_REGION))

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
LAYER_SETTINGS = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER)

# POWER GRID
export BUMP_PITCH = 50
PDN_SETTINGS = $(BUMP_PITCH)$(if $(HOTSPOT_MEANS), $(HOTSPOT_MEANS))$(if $(PIN_ACCESS_STRIP), \
  PIN_ACCESS_STRIP=$(PIN_ACCESS_STRIP) STRAP_PERIOD_SHARES=$(STRAP_PERIOD_SHARES) BAND_FULL_CROSSINGS=$(BAND_FULL_CROSSINGS))

# PLACEMENT
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = clk 15 pclk 1
export SCAN_SYNC_FIRST_STAGES = *sync.stage1*
PLACE_SETTINGS = $(PLACE_DENSITY) $(SCAN_CHAINS) $(SCAN_SYNC_FIRST_STAGES) $(SCAN_EXCLUDE)$(if $(MACRO_PIN_STRIP), \
  MACRO_PIN_STRIP=$(MACRO_PIN_STRIP))$(if $(PLACE_PINS), PLACE_PINS=$(PLACE_PINS))$(if $(REVISION_PREFIX), \
  REVISION_PREFIX=$(REVISION_PREFIX))

# CONTENT STAMPS
# A stamp is rewritten only when the hashes of its inputs or its settings
# change, so a stage reruns on new content and not on a new file time.
define stamp
	@mkdir -p $(@D)
	@$(HASH) $(1) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

SETUP_INPUTS = $(FLOW)/setup.tcl $(SDC_FILE) $(filter-out $(SDC_FILE),$(wildcard $(dir $(SDC_FILE))*.sdc)) \
  $(LAYOUT_EXTRA_INPUTS)
FLOORPLAN_SCRIPT ?= $(FLOW)/floorplan.tcl

$(STAMPS)/floorplan: $(SYNTH_NETLIST_FILES) $(SETUP_INPUTS) $(FLOORPLAN_SCRIPT) $(FLOW)/edge_regions.tcl $(FLOW)/scan.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOORPLAN_SETTINGS) $(LAYER_SETTINGS))

$(STAMPS)/pdn: $(RESULTS)/1_floorplan.odb $(SETUP_INPUTS) $(FLOW)/pdn.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(PDN_SETTINGS))

$(STAMPS)/place: $(RESULTS)/2_pdn.odb $(SETUP_INPUTS) $(FLOW)/place.tcl $(FLOW)/scan.tcl $(PLACE_STEPS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(PLACE_SETTINGS))

# STAGES
$(RESULTS)/1_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	OUTPUT_DB=$@ $(ROUTER) -log $(LOGS)/1_floorplan.log $(FLOORPLAN_SCRIPT)

$(RESULTS)/2_pdn.odb: $(STAMPS)/pdn
	START_DB=$(RESULTS)/1_floorplan.odb OUTPUT_DB=$@ $(ROUTER) -log $(LOGS)/2_pdn.log $(FLOW)/pdn.tcl

$(RESULTS)/3_place.odb: $(STAMPS)/place
	START_DB=$(RESULTS)/2_pdn.odb OUTPUT_DB=$@ $(ROUTER) -log $(LOGS)/3_place.log $(FLOW)/place.tcl

$(RESULTS)/%.def: $(RESULTS)/%.odb ;

floorplan: $(RESULTS)/1_floorplan.odb
pdn: $(RESULTS)/2_pdn.odb
place: $(RESULTS)/3_place.odb

# CHECKS AND PICTURE
check-floorplan: $(RESULTS)/3_place.def
check-floorplan eco-check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $< --netlist $(SYNTH_NETLIST_FILES) --lef-dir $(PLATFORM_DIR)/lef \
	  --utilization $(CORE_UTILIZATION) --aspect $(DIE_ASPECT_RATIO) --channel $(MACRO_CHANNEL) \
	  --halo $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y) --layers $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
	  --chains $(SCAN_CHAINS)

$(REPORTS)/layout.png: $(RESULTS)/3_place.def scripts/layout_picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ $(VIEWER) scripts/layout_picture.tcl

picture: $(REPORTS)/layout.png

# PLACEMENT GATES
# Run in CI on the placed design: constraints that match nothing, endpoints without a bound, macros and supplies.
gates: $(RESULTS)/3_place.odb
	START_DB=$< $(ROUTER) -log $(LOGS)/gates.log $(FLOW)/checks.tcl

# PLACED NETLIST
# The equivalence proof in CI takes the last netlist of the flow, with its scan chains.
$(RESULTS)/3_place.v: $(RESULTS)/3_place.odb $(FLOW)/write_netlist.tcl
	START_DB=$< OUTPUT_NETLIST=$@ $(ROUTER) -log $(LOGS)/write_netlist.log $(FLOW)/write_netlist.tcl

equivalence-placed: $(RESULTS)/3_place.v
	$(MAKE) equivalence EQ_NETLIST=$< EQ_DIR=$(BUILD)/equivalence-placed

# VERIFICATION
SIGNOFF_CONFIG = signoff/eag.toml
SIGNOFF_CORES ?= 8
SIGNOFF_DIR = $(BUILD)/signoff

model-check:
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) model/test_model.py --pairs 20000

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_DIR)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only coverage,mutants --out $(SIGNOFF_DIR)/mutants

early: $(RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $< --out $(SIGNOFF_DIR)/early

# Only 4 and 8 lanes are legal; every other count must stop elaboration.
LINT = verilator --lint-only -Wno-fatal -Wno-LATCH --top-module eag
lanes-check:
	@for lanes in 4 8; do $(LINT) -GLANES=$$lanes $(RTL_FILES) tb/models/*.v > /dev/null 2>&1 || { echo "FAIL LANES=$$lanes does not elaborate"; exit 1; }; done
	@for lanes in 5 6 7; do if $(LINT) -GLANES=$$lanes $(RTL_FILES) tb/models/*.v > /dev/null 2>&1; then echo "FAIL LANES=$$lanes elaborates"; exit 1; fi; done
	@echo "PASS LANES 4 and 8 elaborate, 5 to 7 stop"

test: model-check lanes-check bench eco-bench grade-bench eco-stall-saturation eco2-bench w256-lanes-check w256-bench \
  eco3-bench area-bench full-bench

# The release 1.1 bench, on the patched RTL, and the same bench at the grade's 1.000 ns clock
eco-bench: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_DIR)/bench-eco1

grade-bench: eco-sources
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_DIR)/bench-1g

# The landing checks: the benches, release 1.0's coverage and mutants, the shared flow through placement with its
# gates, the equivalence of the placed netlist and the early sign-off run on it, the early run on the grade's
# placement, and the placements of both eight-macro parts with their floorplan, chain and tie-pair checks and the
# early runs on them. The derivative's placement and its checks are left to make signoff, so that CI keeps to
# about half an hour.
ci: test mutants place gates check-floorplan equivalence-placed early grade-early full-early full-check-placed \
  full-check-ties-placed area-check-placed area-check-ties-placed area-early

# HAND-OFF VIEWS
include flow/handoff.mk

# RELEASE 1.1
# The functional ECO on the release 1.0 database: its patched sources and its layout stage.
include eco/sources.mk
-include eco/eco.mk

# RELEASE 1.2
include grade/grade.mk

# RELEASE 1.3
include lp/lp.mk

# RELEASE 1.4
# The spare cells and the metal-programmable revision, as an ECO on the release 1.3 database, and the metal-only
# rehearsal on its result.
include eco2/sources.mk
include eco2/eco2.mk
-include eco2/ties.mk
-include eco2/checks.mk

# RELEASE 1.5
# The four-macro derivative: its patched sources, synthesis, bench and lanes check, its layout in release 1.4's
# outline and pins, and its checks.
include w256/sources.mk
include w256/w256.mk
-include w256/checks.mk

# RELEASE 1.6
# A metal-only functional ECO on the release 1.4 database: CLEAR_FLAGS also clears BIST_MASK, and REVISION reads 4.
include eco3/sources.mk
-include eco3/bench.mk
-include eco3/eco3.mk
-include eco3/checks.mk

# RELEASE 1.7
# Area recovery of the 900 MHz part: release 1.6's function at REVISION 5, laid out anew in a smaller outline
# with release 1.6's pins in their order.
include area/sources.mk
-include area/area.mk
-include area/checks.mk

# 900 MHZ EIGHT-MACRO PART IN THE OLD OUTLINE
# Release 1.6's function at REVISION 6, laid out anew by release 1.7's flow in release 1.6's outline and pins.
-include full/full.mk

# Bench checks on the patched RTL that the sign-off bench cannot hold
include tests/bench/bench.mk

# DISK
# A whole sign-off fills about 30 GB of build folders, and each planted fault works in a copy of the project of
# about 0.4 GB in the temporary folder, as many at once as sign-off has cores. The build stops before it starts
# when either place has less than SIGNOFF_DISK_GB free.
SIGNOFF_DISK_GB ?= 60
SIGNOFF_TEMP = $(firstword $(wildcard /var/tmp) /tmp)

disk-check:
	@mkdir -p $(BUILD)
	@for place in $(BUILD)/ $(SIGNOFF_TEMP); do \
	  free=$$(df -Pk $$place | awk 'NR == 2 {print int($$4 / 1048576)}'); \
	  if [ "$$free" -lt $(SIGNOFF_DISK_GB) ]; then \
	    echo "disk-check: FAIL $$free GB free in $$place, below $(SIGNOFF_DISK_GB) GB"; exit 1; fi; \
	  echo "disk-check: $$free GB free in $$place"; \
	done

.PHONY: disk-check

# SIGN-OFF
# From a clean checkout this builds the four parts of release 1.8 to the GDS, runs the sign-off command on each
# with its planted faults, then the project's own checks, and writes the hand-off views. The ECO stages of
# releases 1.1, 1.4 and 1.6 and the rehearsal name cells of netlists synthesized before the rate repair, so they
# and the layouts of releases 1.0 to 1.7 are built at release 1.7's commit, 6d8318f.
signoff: disk-check
	$(MAKE) signoff-full
	$(MAKE) signoff-area
	$(MAKE) signoff-w256
	$(MAKE) signoff-1g

# The shared flow on the RTL at this commit in release 1.0's outline, which is no part: the same checks on its
# final layout (scan shift, the four-state reset run, the SLVT share and the ten worst IR instances of each rail)
# and its hand-off views. The scan netlist is written first, because the planted faults of the scan shift and
# reset runs read it.
signoff-eag: disk-check $(BACKEND_RESULTS)/7_final.gds $(SIM_NETLIST_RVT)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
	$(MAKE) scan-shift xcheck
	$(PYTHON) scripts/slvt_share.py $(BACKEND_RESULTS)/7_final.def
	$(PYTHON) scripts/ir_worst.py $(SIGNOFF_DIR)/eag/ir
	$(MAKE) handoff

# Release 1.1: the ECO on the release 1.0 database, its sign-off, the same checks on its netlist, its
# equivalence with the changed RTL and its hand-off views.
ECO_SIGNOFF_CONFIG = signoff/eag-eco1.toml

signoff-eco1: eco-patch eco-layout eco-synth
	$(MAKE) $(BUILD)/scan-eco1/eag_rvt.v
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
	$(MAKE) eco-scan-shift eco-xcheck eco-check-floorplan
	$(PYTHON) scripts/slvt_share.py $(ECO_FINAL).def
	$(PYTHON) scripts/ir_worst.py $(SIGNOFF_DIR)/eag-eco1/ir
	$(PYTHON) scripts/port_slack.py $(SIGNOFF_DIR)/eag-eco1
	$(PYTHON) scripts/hold_classes.py --def $(ECO_FINAL).def
	$(MAKE) equivalence-eco1
	$(MAKE) handoff-eco1

# The inner make takes the netlist as built: with the changed synthesis named, it must not judge the stamps
# of the release 1.0 stages.
equivalence-eco1: $(ECO_FINAL).v eco-synth
	$(MAKE) -o $< equivalence EQ_NETLIST=$< EQ_DIR=$(BUILD)/equivalence-eco1 DESIGN_JSON=$(ECO_DESIGN_JSON) \
	  SYNTH_DIR=$(ECO_DIR)/synth

.PHONY: signoff-eco1 equivalence-eco1

# Release 1.2: the 1.0 GHz grade laid out anew from the release 1.1 RTL, its sign-off, the same checks on its
# netlist with the grade's own bounds (ingress_ready at least 20 ps, hold buffers at most release 1.1's), its
# equivalence with that RTL, the bench checks outside sign-off at both periods, and its hand-off views.
GRADE_SIGNOFF_CONFIG = signoff/eag-1g.toml
GRADE_HOLD_BUFFERS_MAX = 2823

signoff-1g: grade-layout
	$(MAKE) grade-bumps-check
	$(MAKE) $(GRADE_SIM_DIR)/eag_rvt.v
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
	$(MAKE) -o $(GRADE_FINAL).def -o $(GRADE_SIM_DIR)/eag_rvt.v grade-scan-shift grade-xcheck grade-check-floorplan
	$(PYTHON) scripts/slvt_share.py $(GRADE_FINAL).def
	$(PYTHON) scripts/ir_worst.py $(SIGNOFF_DIR)/eag-1g/ir
	$(PYTHON) scripts/port_slack.py $(SIGNOFF_DIR)/eag-1g --ready-min 0.020
	$(PYTHON) scripts/hold_classes.py --def $(GRADE_FINAL).def --max $(GRADE_HOLD_BUFFERS_MAX)
	$(MAKE) -o $(GRADE_FINAL).odb grade-equivalence
	$(MAKE) eco-bench-checks
	$(MAKE) handoff-1g

.PHONY: signoff-1g

# Release 1.3: release 1.1's function laid out again at 900 MHz for lower power, its sign-off, the same checks on
# its netlist with its own bounds (ingress_ready at least 30 ps, hold buffers at most 1,900 with the scan class at
# most 593), its equivalence with release 1.1's RTL, its power by class on the power virus, on the sustained
# workload and at SS, and its hand-off views.
LP_HOLD_BUFFERS_MAX = 1900
LP_SCAN_HOLD_BUFFERS_MAX = 593

signoff-lp: lp-layout eco-synth
	$(MAKE) grade-floorplan-cut
	$(MAKE) $(LP_SIM_DIR)/eag_rvt.v
	$(MAKE) -o $(LP_FINAL).def lp-power
	signoff run $(LP_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
	$(MAKE) -o $(LP_FINAL).def -o $(LP_SIM_DIR)/eag_rvt.v lp-scan-shift lp-xcheck lp-check-floorplan
	$(PYTHON) scripts/slvt_share.py $(LP_FINAL).def
	$(PYTHON) scripts/ir_worst.py $(SIGNOFF_DIR)/eag-lp/ir
	$(PYTHON) scripts/port_slack.py $(SIGNOFF_DIR)/eag-lp
	$(PYTHON) scripts/hold_classes.py --def $(LP_FINAL).def --max $(LP_HOLD_BUFFERS_MAX) --scan-max $(LP_SCAN_HOLD_BUFFERS_MAX)
	$(MAKE) -o $(LP_FINAL).odb lp-equivalence
	$(MAKE) handoff-lp
	$(MAKE) signoff-eco2

.PHONY: signoff-lp

# TARGETS
layout: place check-floorplan picture

all: layout

clean-layout:
	rm -rf $(RESULTS) $(REPORTS) $(LOGS) $(STAMPS)

# ORDERING MODELS
# Run outside CI. Each model must finish within five minutes, and a time-out fails. The ordering model runs
# twice: with any rows and four beats in flight, and with rows in order only and eight in flight, so that a beat
# meets the same bank seven cycles ahead. The crossing model runs once for each grade, at nine clk edges per pclk
# period (900 MHz) and at ten (1.0 GHz).
MODEL_DIR = $(BUILD)/murphi
MODEL_THREADS ?= 8
CROSSING_RATIOS = 9 10
MODELS = ordering ordering-rows $(CROSSING_RATIOS:%=handshake-%)

model:
	@command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	@mkdir -p $(MODEL_DIR)
	cp model/murphi/ordering.m $(MODEL_DIR)/ordering.m
	sed -e 's/^  IN_FLIGHT_LIMIT : 4;/  IN_FLIGHT_LIMIT : 8;/' -e 's/^  ORDERED_SOURCE : false;/  ORDERED_SOURCE : true;/' \
	  model/murphi/ordering.m > $(MODEL_DIR)/ordering-rows.m
	grep -q "^  IN_FLIGHT_LIMIT : 8;" $(MODEL_DIR)/ordering-rows.m
	grep -q "^  ORDERED_SOURCE : true;" $(MODEL_DIR)/ordering-rows.m
	set -e; for ratio in $(CROSSING_RATIOS); do \
	  sed 's/^  APB_PERIOD : [0-9]*;/  APB_PERIOD : '$$ratio';/' model/murphi/handshake.m > $(MODEL_DIR)/handshake-$$ratio.m; \
	  grep -q "^  APB_PERIOD : $$ratio;" $(MODEL_DIR)/handshake-$$ratio.m; \
	done
	@status=0; for name in $(MODELS); do \
	  rumur --threads $(MODEL_THREADS) --colour off --pack-state off $(MODEL_DIR)/$$name.m -o $(MODEL_DIR)/$$name.c \
	    && cc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	  timeout 300 $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "PASS $$name: $$(grep -A2 'State Space Explored' $(MODEL_DIR)/$$name.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    grep -v 'states explored in' $(MODEL_DIR)/$$name.log | tail -40; \
	    grep -i -m1 'failed\|deadlock' $(MODEL_DIR)/$$name.log; \
	    echo "FAIL $$name: exit $$code (124 is the five-minute limit), trace in $(MODEL_DIR)/$$name.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: model

FORCE:

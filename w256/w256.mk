# RELEASE 1.5 LAYOUT
# The derivative is laid out anew from its own synthesis in release 1.4's outline: the die, tracks and signal
# pins come from the committed cut of the release 1.4 final layout, and the rows, macro row, grid, tie pairs
# and spare clusters are its own. The shared stages run in a build folder of their own with release 1.3's
# tree, scan and ECO steps and settings.
W256_DIR = $(BUILD)/w256
W256_RESULTS = $(W256_DIR)/backend/results
W256_FINAL = $(W256_RESULTS)/7_final
W256_PLACED = $(W256_DIR)/layout/results/3_place
W256_FLOORPLAN_DEF = w256/floorplan.def
W256_START_DEF = $(ECO2_FINAL).def

# MACRO ROW AND GRID
# Channels of W256_CHANNEL um between the facing pin edges; the placement trial in the run record sets it.
# The pin-access strip beside each pin edge holds no M4 strap and no spare cell.
W256_CHANNEL ?= 30
W256_PIN_STRIP = 4
W256_PLACE_STEPS ?= flow/w256_spares.tcl

# The revision bit nets are routed first (W256_ROUTE_ARGS, with the router's options), so that each stays on
# M1 and M2 over its pair and a metal revision needs only V1 and M2.

# TREE
# Release 1.3's tree settings. The ready register keeps its leaf where no tap off the tree reaches it earlier:
# in a first layout every tap tried came later than the leaf (228.1 ps against 206.2 ps), and ingress_ready
# fell to +36.8 ps at sign-off.
W256_CTS_SETTINGS = $(LP_CTS_SETTINGS) READY_TAP_EARLIER=1

# HOLD REPAIR
# Hold repair is given the ECO's setup margin of 40 ps, so that it pads no path down into that margin. Without
# it, the ECO's hold buffer on the ingress_valid port took the path into u_control.pass_open from over +40 to
# +15.3 ps.
W256_HOLD_REPAIR_ARGS = -hold_missed_only -setup_margin 40

W256_MAKE = $(MAKE) --no-print-directory W256_INNER=1 MACRO_MASTER=fakeram7_256x256 \
  SYNTH_DIR=$(W256_SYNTH_DIR) DESIGN_JSON=$(W256_DESIGN_JSON) SYNTH_NETLIST_FILES=$(W256_SYNTH) \
  SYNTH_SRAM=fakeram7_256x256 SYNTH_DONT_TOUCH="$(W256_DONT_TOUCH)" \
  SDC_FILE=constraints/eag.sdc LAYOUT_EXTRA_INPUTS="$(W256_FLOORPLAN_DEF) flow/w256_macros.tcl" \
  LAYOUT_DIR=$(W256_DIR)/layout BACKEND_DIR=$(W256_DIR)/backend \
  FLOORPLAN_SCRIPT=$(FLOW)/grade_floorplan.tcl FLOORPLAN_DEF=$(W256_FLOORPLAN_DEF) READY_COPY=0 \
  FLOORPLAN_MACROS_TCL=flow/w256_macros.tcl MACRO_CHANNEL_WIDTH=$(W256_CHANNEL) \
  PIN_ACCESS_STRIP=$(W256_PIN_STRIP) STRAP_PERIOD_SHARES=2 BAND_FULL_CROSSINGS=1 \
  PLACE_STEPS="$(W256_PLACE_STEPS)" MACRO_PIN_STRIP=$(W256_PIN_STRIP) \
  CTS_STEPS="$(FLOW)/scan.tcl $(FLOW)/grade_cts.tcl $(FLOW)/lp_cts.tcl" CTS_SETTINGS='$(W256_CTS_SETTINGS)' $(W256_CTS_SETTINGS) \
  ECO_STEPS=$(FLOW)/lp_eco.tcl ECO_KEEP_VT_WIRES=1 HOLD_REPAIR_ARGS="$(W256_HOLD_REPAIR_ARGS)" GLOBAL_ROUTE_ARGS="$(GRADE_GLOBAL_ROUTE_ARGS)" ROUTE_UPPER_ADJUSTMENT=0 \
  GDS_ALLOW_EMPTY=fakeram7_256x256 DETAILED_ROUTE_ARGS="$(W256_ROUTE_ARGS)"

w256-floorplan: w256-synth
	$(W256_MAKE) $(W256_DIR)/layout/results/1_floorplan.odb

w256-pdn: w256-synth
	$(W256_MAKE) $(W256_DIR)/layout/results/2_pdn.odb

w256-place: w256-synth
	$(W256_MAKE) $(W256_PLACED).odb

w256-cts: w256-place
	$(W256_MAKE) $(W256_RESULTS)/4_cts.odb

w256-route: w256-cts
	$(W256_MAKE) $(W256_RESULTS)/5_route.odb

w256-layout: w256-place
	$(W256_MAKE) $(W256_FINAL).gds

w256-picture: w256-layout
	$(W256_MAKE) $(W256_DIR)/backend/reports/7_final.png

.PHONY: w256-floorplan w256-pdn w256-place w256-cts w256-route w256-layout w256-picture

# The outer make reaches this layout's files through the inner make, and only there.
ifndef W256_INNER
$(W256_FINAL).def $(W256_FINAL).odb $(W256_FINAL).gds $(W256_FINAL).v: | w256-layout ;
$(W256_PLACED).def $(W256_PLACED).odb: | w256-place ;
endif

# OUTLINE AND PINS
# The die, tracks and signal pins of the release 1.4 final layout, without its rows and macros. The cut is
# committed, so that the derivative places without release 1.4's layout; cut again from it, it must come out
# the same. Release 1.4's database no longer builds from this checkout (its netlist patch names the netlist
# from before the early read), so sign-off leaves this check out.
$(W256_DIR)/floorplan.def: $(W256_START_DEF) scripts/def_floorplan.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/def_floorplan.py --def $< --no-rows --output $@

w256-floorplan-cut: $(W256_DIR)/floorplan.def
	@cmp -s $< $(W256_FLOORPLAN_DEF) || { diff $< $(W256_FLOORPLAN_DEF) | head -20; \
	  echo "w256-floorplan-cut: FAIL $(W256_FLOORPLAN_DEF) differs from the cut of $(W256_START_DEF)"; exit 1; }
	@echo "w256-floorplan-cut: PASS $(W256_FLOORPLAN_DEF) is the cut of $(W256_START_DEF)"

.PHONY: w256-floorplan-cut

# BUMP FEED POINTS
# Sign-off's power sources with the bump grid at its worst phase for this layout, x and y in um from the die's
# centre. The router's estimate over one repeat of the grid (make ir-estimate) put the worst VSS drop, 2.20%, at
# x 44.3 to 45.7 um and y 20 um, where VDD reads 1.85%; VDD is worst at x 91.8 to 95.7 um and y 20 um with 2.18%.
# The committed file is written from the final DEF and must come out the same.
W256_BUMP_OFFSET = 45 20
W256_BUMPS_CONFIG = signoff/bumps-w256.toml
W256_BUMPS_TITLE = Release 1.4's outline, the grid $(word 1,$(W256_BUMP_OFFSET)) um east and $(word 2,$(W256_BUMP_OFFSET)) um \
  north of the die's centre, the worst phase for the four-macro layout.

$(W256_DIR)/feed-points.toml: $(W256_FINAL).def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $< --offset-x $(word 1,$(W256_BUMP_OFFSET)) \
	  --offset-y $(word 2,$(W256_BUMP_OFFSET)) --toml --title "$(W256_BUMPS_TITLE)" > $@

w256-bumps: $(W256_DIR)/feed-points.toml
	cp $< $(W256_BUMPS_CONFIG)

w256-bumps-check: $(W256_DIR)/feed-points.toml
	@cmp -s $< $(W256_BUMPS_CONFIG) || { echo "w256-bumps-check: FAIL $(W256_BUMPS_CONFIG) differs from the feed" \
	  "points of $(W256_FINAL).def"; exit 1; }
	@echo "w256-bumps-check: PASS $(W256_BUMPS_CONFIG) holds the feed points of $(W256_FINAL).def"

.PHONY: w256-bumps w256-bumps-check

# EARLY SIGN-OFF
w256-early: w256-place
	signoff run $(W256_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(W256_PLACED).def --out $(SIGNOFF_DIR)/early-w256

.PHONY: w256-early

# CHANNEL TRIAL
# The placed layout at one channel width, routed globally as the route stage routes it: congestion, the
# router's tightest area and the wire length of the read and write buses. Each width has its own folder:
#   make w256-trial W256_CHANNEL=26 W256_DIR=build/w256-channel-26
w256-trial: w256-place
	@mkdir -p $(W256_DIR)/trial
	START_DB=$(W256_PLACED).odb OUTPUT_DB=$(W256_DIR)/trial/trial.odb REPORTS_DIR=$(W256_DIR)/trial \
	  MACRO_MASTER=fakeram7_256x256 GLOBAL_ROUTE_ARGS="$(GRADE_GLOBAL_ROUTE_ARGS)" \
	  SEGMENT_FILE=$(W256_DIR)/trial/trial.segments \
	  $(ROUTER) -log $(W256_DIR)/trial/trial.log $(FLOW)/w256_trial.tcl > /dev/null
	$(PYTHON) scripts/congestion_map.py --segments $(W256_DIR)/trial/trial.segments --def $(W256_PLACED).def \
	  --output $(W256_DIR)/trial/congestion.png
	@grep -h '^trial:\|GRT-9011\|^worst slack\|^tns' $(W256_DIR)/trial/trial.log

.PHONY: w256-trial

# EMPTY GRID
# Before placement, the grid with the macros, taps and pins alone: the router finds an access point for every
# pin, and sign-off's DRC deck runs on its GDS. W256_GRID names the folder, so that a grid built with other
# settings can be checked beside it.
W256_GRID ?= $(W256_DIR)/grid
W256_GRID_CONFIG = $(W256_GRID)/grid.toml

w256-grid-check: w256-pdn
	@mkdir -p $(W256_GRID)
	START_DB=$(W256_DIR)/layout/results/2_pdn.odb OUTPUT_DEF=$(W256_GRID)/grid.def MACRO_MASTER=fakeram7_256x256 \
	  $(ROUTER) -log $(W256_GRID)/grid.log $(FLOW)/grid_check.tcl > /dev/null \
	  || { grep -h 'ERROR\|Error' $(W256_GRID)/grid.log; echo "w256-grid-check: FAIL pin access"; exit 1; }
	@grep -q '^#access points' $(W256_GRID)/grid.log || { echo "w256-grid-check: FAIL no pin access counts"; exit 1; }
	@grep -h '^grid_check:\|^#' $(W256_GRID)/grid.log
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(W256_GRID)/grid.def --platform $(PLATFORM_DIR) \
	  --allow-empty fakeram7_256x256 --output $(W256_GRID)/grid.gds > $(W256_GRID)/gds.log 2>&1 \
	  || { tail -5 $(W256_GRID)/gds.log; exit 1; }
	sed -e 's#build/w256/backend/results/7_final#$(W256_GRID)/grid#' -e '1i name = "eag-w256-grid"' \
	  $(W256_SIGNOFF_CONFIG) > $(W256_GRID_CONFIG)
	signoff run $(W256_GRID_CONFIG) -j $(SIGNOFF_CORES) --only drc --out $(W256_GRID)/signoff > $(W256_GRID)/drc.log 2>&1; \
	  grep -h '^PASS\|^FAIL\|note:' $(W256_GRID)/drc.log
	@grep -q '^PASS  drc' $(W256_GRID)/drc.log || { echo "w256-grid-check: FAIL DRC on the empty grid"; exit 1; }
	@echo "w256-grid-check: PASS every pin has access and the empty grid is clean"

.PHONY: w256-grid-check

# COMPARISON LAYOUT
# A variant of this layout in build/w256-NAME, with some means left out, measured as the layout itself is:
# sign-off's parasitics, slack, clocks, electrical, power and ir checks on a copy of the configuration that
# names the variant's files, and the ten worst IR instances.
#   make w256-variant W256_VARIANT=before W256_VARIANT_SETTINGS="HOTSPOT_MEANS=0"
W256_VARIANT ?=
W256_VARIANT_SETTINGS ?=
W256_VARIANT_DIR = $(BUILD)/w256-$(W256_VARIANT)
W256_VARIANT_CONFIG = $(SIGNOFF_DIR)/w256-$(W256_VARIANT).toml
W256_VARIANT_CORES ?= 4

w256-variant:
	@test -n "$(W256_VARIANT)" || { echo "w256-variant: FAIL name the variant with W256_VARIANT"; exit 1; }
	$(MAKE) w256-layout W256_DIR=$(W256_VARIANT_DIR) $(W256_VARIANT_SETTINGS)
	@mkdir -p $(SIGNOFF_DIR)
	sed -e 's#build/w256/backend#$(W256_VARIANT_DIR)/backend#g' -e '1i name = "eag-w256-$(W256_VARIANT)"' \
	  $(W256_SIGNOFF_CONFIG) > $(W256_VARIANT_CONFIG)
	-signoff run $(W256_VARIANT_CONFIG) -j $(W256_VARIANT_CORES) --only parasitics,slack,clocks,electrical,power,ir \
	  --out $(SIGNOFF_DIR)/w256-$(W256_VARIANT)
	$(PYTHON) scripts/ir_worst.py $(SIGNOFF_DIR)/w256-$(W256_VARIANT)/ir

.PHONY: w256-variant

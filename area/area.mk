# RELEASE 1.7 LAYOUT
# Release 1.6's function laid out anew at 900 MHz in a lower die of the same width. The floorplan DEF holds the
# outline, the tracks, the macros at release 1.4's x positions and orientations flush with the north edge, and
# every signal pin, written by scripts/area_floorplan.py from release 1.6's final DEF; the rows, taps, grid,
# tie pairs and spare clusters are the layout's own. The shared stages run in a build folder of their own with
# release 1.3's tree, hold repair and ECO steps and settings, but for the settings below.
AREA_DIR = $(BUILD)/area
AREA_RESULTS = $(AREA_DIR)/backend/results
AREA_FINAL = $(AREA_RESULTS)/7_final
AREA_PLACED = $(AREA_DIR)/layout/results/3_place
AREA_START_DEF = $(ECO3_FINAL).def

# OUTLINE
# The die height that the outline trial chose (run area-trial-1), one of the legal heights 139.05 - 2.16k um.
# The committed floorplan is written at it; a trial writes its own at another height in its build folder.
AREA_HEIGHT ?= 110.97
AREA_FLOORPLAN_DEF ?= area/floorplan.def

# BAND AND CHANNEL MOUTHS
# The thin band takes every wire that leaves a channel through the channel's south mouth. With the rows placed
# up to the macros' lower edge, the global route after the tree left an M2 edge over capacity at the mouth of
# the east channel, so global placement keeps out of each south mouth, from 2 um below the macros to 8 um up
# the channel. The egress buffer keeps to the east zone at a density of 0.45, where release 1.6 took 0.35: the
# zone is 28 um shorter, and at 0.35 its region ran 34 um into the band under banks 2 and 3, which lengthened
# the egress and port buffer wires (run area-1).
AREA_SOUTH_MOUTH = 2 8
AREA_EDGE_REGION_DENSITY = 0.45

# TREE
# Release 1.3's tree settings with two changes for the denser band (run area-1) and a third for the early read.
# The leaf clusters span up to 25 um, the flow's own bound, in place of 20 um, and the leaves may also take the
# SLVT BUFx2 and BUFx3, which drive the smaller clusters within the tree's 40 ps slew aim. Together they took
# 0.43 mW off the logic power on the power virus, with the clock slew at sign-off at 43.7 ps.
AREA_LEAF_BUFFERS = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL $(LP_LEAF_BUFFERS)

# The tree's inner levels may also take the SLVT BUFx6f. With the early read at the bank slot the logic power
# read 18.149 mW on release 1.3's tree cells, over the 18.10 mW goal; with BUFx6f the clock buffers drew
# 0.13 mW less and the logic power read 18.030 mW, with the mean insertion at 187.5 ps and the port-register skew
# at 47.8 ps (run area-repair-2).
AREA_TREE_BUFFERS = BUFx6f_ASAP7_75t_SL $(LP_TREE_BUFFERS)
AREA_TREE_SETTINGS = $(subst CTS_BUFFERS="$(LP_TREE_BUFFERS)",CTS_BUFFERS="$(AREA_TREE_BUFFERS)",$(LP_CTS_SETTINGS))
AREA_CTS_SETTINGS = $(subst CTS_LEAF_BUFFERS="$(LP_LEAF_BUFFERS)",CTS_LEAF_BUFFERS="$(AREA_LEAF_BUFFERS)",\
  $(subst CTS_CLUSTER_DIAMETER=20,CTS_CLUSTER_DIAMETER=25,$(AREA_TREE_SETTINGS)))

# SPARES AND TIE PAIRS
# Release 1.1's rule through release 1.5's step: a cluster of release 1.4's cells in each 40 um square of the
# core with a quarter of its area clear, kept out of the macros, their halos and a strip of AREA_PIN_STRIP um
# beside each macro's pin edge, and the four REVISION tie pairs beside a buffer in front of the read logic.
AREA_PIN_STRIP = 4

# The revision bit nets are routed first (AREA_ROUTE_ARGS, with the router's options), so that each stays on
# M1 and M2 over its pair and a metal revision needs only V1 and M2.

# POWER GRID
# The bump grid's offset from the die's centre, um, in y (AREA_BUMP_OFFSET) and in x, at which sign-off feeds the
# grid: the worst phase of the router's estimate over one repeat of the bump grid, where the VSS drop peaks
# (run area-repair-2). The VDD drop peaks at another phase, 47.5 um further east, which only the estimate
# covers. The offsets move only the feed points, since the M8 and M9 straps follow the die.
AREA_BUMP_OFFSET ?= 42.5
AREA_BUMP_OFFSET_X ?= -5

# At the bump grid's worst phase the west end of the band lies about 80 um from the nearest bump of either rail,
# and the drop there came to 2.62% on VDD and 2.61% on VSS, over the ingress port and hold buffers below the
# westmost macro (run area-repair-2). The tree stage first adds local M5 and M7 pairs there (flow/area_straps.tcl).
# They answer this die's worst phase, so a layout at another height goes without them.
AREA_STRAP_STEPS = $(if $(filter 110.97,$(AREA_HEIGHT)),$(FLOW)/area_straps.tcl)

# The netlist is named, since the outer make exports release 1.0's. The pin placer is never called: every pin
# comes from the floorplan DEF and stays locked.
AREA_MAKE = $(MAKE) --no-print-directory AREA_INNER=1 \
  SYNTH_DIR=$(AREA_SYNTH_DIR) DESIGN_JSON=$(AREA_DESIGN_JSON) SYNTH_NETLIST_FILES=$(AREA_SYNTH) \
  SYNTH_DONT_TOUCH="$(AREA_DONT_TOUCH)" \
  SDC_FILE=constraints/eag.sdc LAYOUT_EXTRA_INPUTS="$(AREA_FLOORPLAN_DEF) flow/area_rows.tcl" \
  LAYOUT_DIR=$(AREA_DIR)/layout BACKEND_DIR=$(AREA_DIR)/backend \
  FLOORPLAN_SCRIPT=$(FLOW)/grade_floorplan.tcl FLOORPLAN_DEF=$(AREA_FLOORPLAN_DEF) READY_COPY=0 \
  FLOORPLAN_MACROS_TCL=flow/area_rows.tcl PLACE_PINS=0 CHANNEL_SOUTH_MOUTH="$(AREA_SOUTH_MOUTH)" \
  EDGE_REGION_DENSITY=$(AREA_EDGE_REGION_DENSITY) \
  PLACE_STEPS=flow/w256_spares.tcl MACRO_PIN_STRIP=$(AREA_PIN_STRIP) REVISION_PREFIX=area \
  CTS_STEPS="$(strip $(AREA_STRAP_STEPS) $(FLOW)/scan.tcl $(FLOW)/grade_cts.tcl $(FLOW)/lp_cts.tcl)" CTS_SETTINGS='$(AREA_CTS_SETTINGS)' $(AREA_CTS_SETTINGS) \
  ECO_STEPS=$(FLOW)/lp_eco.tcl ECO_KEEP_VT_WIRES=1 GLOBAL_ROUTE_ARGS="$(GRADE_GLOBAL_ROUTE_ARGS)" ROUTE_UPPER_ADJUSTMENT=0 \
  DETAILED_ROUTE_ARGS="$(AREA_ROUTE_ARGS)"

area-floorplan: area-synth
	$(AREA_MAKE) $(AREA_DIR)/layout/results/1_floorplan.odb

area-pdn: area-synth
	$(AREA_MAKE) $(AREA_DIR)/layout/results/2_pdn.odb

area-place: area-synth
	$(AREA_MAKE) $(AREA_PLACED).odb

area-cts: area-place
	$(AREA_MAKE) $(AREA_RESULTS)/4_cts.odb

area-route: area-cts
	$(AREA_MAKE) $(AREA_RESULTS)/5_route.odb

area-layout: area-place
	$(AREA_MAKE) $(AREA_FINAL).gds

area-picture: area-layout
	$(AREA_MAKE) $(AREA_DIR)/backend/reports/7_final.png

.PHONY: area-floorplan area-pdn area-place area-cts area-route area-layout area-picture

# The outer make reaches this layout's files through the inner make, and only there.
ifndef AREA_INNER
$(AREA_FINAL).def $(AREA_FINAL).odb $(AREA_FINAL).gds $(AREA_FINAL).v: | area-layout ;
$(AREA_PLACED).def $(AREA_PLACED).odb: | area-place ;
endif

# FLOORPLAN DEF
# Written from release 1.6's final DEF at AREA_HEIGHT. The committed one lets release 1.7 place without
# release 1.6's layout; written again from that layout, it must come out the same. Callers that have release
# 1.6's layout already take it as built (make -o), so that its stages are not judged here. Release 1.6's final
# database no longer builds from these sources, so sign-off leaves this check out and takes the committed
# floorplan as its frozen reference; the check passed at commit 6d8318f.
$(AREA_DIR)/floorplan-cut.def: $(AREA_START_DEF) scripts/area_floorplan.py scripts/def_floorplan.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/area_floorplan.py --def $< --height $(AREA_HEIGHT) --output $@

area-floorplan-cut: $(AREA_DIR)/floorplan-cut.def
	@cmp -s $< area/floorplan.def || { diff $< area/floorplan.def | head -20; \
	  echo "area-floorplan-cut: FAIL area/floorplan.def differs from the floorplan written from $(AREA_START_DEF)"; exit 1; }
	@echo "area-floorplan-cut: PASS area/floorplan.def is the floorplan written from $(AREA_START_DEF) at $(AREA_HEIGHT) um"

.PHONY: area-floorplan-cut

# EARLY SIGN-OFF
area-early: area-place
	signoff run $(AREA_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(AREA_PLACED).def --out $(SIGNOFF_DIR)/early-area

.PHONY: area-early

# BUMP FEED POINTS
# Sign-off's power sources for the die of a layout, with the bump grid AREA_BUMP_OFFSET_X um east and
# AREA_BUMP_OFFSET um north of the die's centre: the committed file is written from the final DEF and must come
# out the same.
AREA_BUMPS_CONFIG = signoff/bumps-area.toml

$(AREA_DIR)/bumps.toml: $(AREA_FINAL).def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $< --offset-x $(AREA_BUMP_OFFSET_X) --offset-y $(AREA_BUMP_OFFSET) --toml \
	  --title "The outline of release 1.7, the grid $(AREA_BUMP_OFFSET_X) um east and $(AREA_BUMP_OFFSET) um north of the die's centre, the worst phase for the drop." > $@

area-bumps-check: $(AREA_DIR)/bumps.toml
	@cmp -s $< $(AREA_BUMPS_CONFIG) || { echo "area-bumps-check: FAIL $(AREA_BUMPS_CONFIG) differs from the feed points of $(AREA_FINAL).def"; exit 1; }
	@echo "area-bumps-check: PASS $(AREA_BUMPS_CONFIG) holds the feed points of $(AREA_FINAL).def"

.PHONY: area-bumps-check

# OUTLINE TRIAL
# The layout placed at one legal height, in a folder of its own, with four threads so that three heights run
# side by side:
#   make area-trial AREA_HEIGHT=106.65 AREA_TRIAL_CPUS=4-7
# It routes the placement globally as the route stage does (overflow and the congestion map), times it at SS
# with estimated parasitics (scan flops, clock gates, OCV and uncertainty in, clocks ideal), reports the worst
# lane and ingress paths and each lane's bounding box, and estimates the static IR drop with sign-off's power
# and ir checks on the placed power-virus activity, for bump grids at the offsets of AREA_TRIAL_OFFSETS.
AREA_TRIAL_DIR = $(BUILD)/area-trial-$(AREA_HEIGHT)
AREA_TRIAL_CPUS ?= 0-3
AREA_TRIAL_OFFSETS ?= -20 -10 0 10 20

area-trial: area-synth
	$(MAKE) --no-print-directory area-trial-steps ROUTER_CPUS=$(AREA_TRIAL_CPUS) ROUTER_THREADS=4

area-trial-steps:
	@mkdir -p $(AREA_TRIAL_DIR)/trial
	$(PYTHON) scripts/area_floorplan.py --def $(AREA_START_DEF) --height $(AREA_HEIGHT) \
	  --output $(AREA_TRIAL_DIR)/floorplan.def
	$(MAKE) --no-print-directory area-place AREA_DIR=$(AREA_TRIAL_DIR) AREA_FLOORPLAN_DEF=$(AREA_TRIAL_DIR)/floorplan.def
	START_DB=$(AREA_TRIAL_DIR)/layout/results/3_place.odb OUTPUT_DB=$(AREA_TRIAL_DIR)/trial/trial.odb \
	  REPORTS_DIR=$(AREA_TRIAL_DIR)/trial GLOBAL_ROUTE_ARGS="$(GRADE_GLOBAL_ROUTE_ARGS)" \
	  SEGMENT_FILE=$(AREA_TRIAL_DIR)/trial/trial.segments \
	  $(ROUTER) -log $(AREA_TRIAL_DIR)/trial/trial.log $(FLOW)/area_trial.tcl > /dev/null
	$(PYTHON) scripts/congestion_map.py --segments $(AREA_TRIAL_DIR)/trial/trial.segments \
	  --def $(AREA_TRIAL_DIR)/layout/results/3_place.def --output $(AREA_TRIAL_DIR)/trial/congestion.png
	$(MAKE) --no-print-directory area-ir-estimate AREA_IR_DEF=$(AREA_TRIAL_DIR)/layout/results/3_place.def \
	  AREA_IR_DIR=$(AREA_TRIAL_DIR)/ir
	@grep -h '^trial:\|GRT-9011\|^worst slack\|^tns' $(AREA_TRIAL_DIR)/trial/trial.log
	@cat $(AREA_TRIAL_DIR)/ir/estimate.txt

.PHONY: area-trial area-trial-steps

# IR ESTIMATE
# The router's static IR analysis of a layout on the power virus, fed at sign-off's feed points with the bump grid
# at each phase of IR_PHASES_X by IR_PHASES_Y, its offset in um from the die's centre.
#   make ir-estimate IR_DEF=build/backend/results/7_final.def IR_DIR=build/ir ROUTER_CPUS=0-3 ROUTER_THREADS=4
# The rails alternate along both axes, so the grid repeats every two pitches in x and in y, and a shift by one
# pitch in both at once gives the same grid. By default the phases span one repeat. In x each pad feeds the one or
# two M9 straps of its rail that lie under it, and the feed points change only where a pad's edge or a bump's
# centre crosses a strap or the die's edge. Some of these places lie 0.2 um apart, so x takes steps of 0.1 um
# (0.05 um gave no other feed points on release 1.0's layout). Phases with the same feed points share their runs,
# so most of these steps cost nothing. In y the feed points slide along the straps, and every step is a run of
# each rail; 2.5 um resolves the rows of bumps that leave the die at its north and south edges.
#
# The activity is the one that sign-off's power check writes for the layout (IR_SIGNOFF_CONFIG, naming IR_DEF);
# IR_ACTIVITY names one written before, to skip that run. Sign-off's own power check cannot run on a placed layout,
# since its extraction needs routed nets, so there the estimate takes the activity that the run writes before it
# stops. The macros take sign-off's adjustment (IR_MACRO_MW) on top of their Liberty power. Every figure is the
# router's estimate and not sign-off's: with estimated wires it has read up to a few tenths of a point below
# sign-off on the routed layouts of releases 1.6 and 1.7 (runs eco3-1, area-trial-1 and area-1).
IR_DEF ?= $(BUILD)/backend/results/7_final.def
IR_DB ?= $(basename $(IR_DEF)).odb
IR_DIR ?= $(BUILD)/ir
IR_SIGNOFF_CONFIG ?= $(SIGNOFF_CONFIG)
IR_ACTIVITY ?=
IR_MACRO_MW ?= 0.79
IR_CORES ?= 4
IR_STEP_X ?= 0.1
IR_STEP_Y ?= 2.5
IR_PHASES_X ?= $(shell awk 'BEGIN { for (i = 0; i * $(IR_STEP_X) < 2 * $(BUMP_PITCH); i++) printf "%g ", i * $(IR_STEP_X) }')
IR_PHASES_Y ?= $(shell awk 'BEGIN { for (i = 0; i * $(IR_STEP_Y) < 2 * $(BUMP_PITCH); i++) printf "%g ", i * $(IR_STEP_Y) }')
IR_ACTIVITY_TCL = $(or $(IR_ACTIVITY),$(IR_DIR)/activity/activity/activity.tcl)

# A layout without a clock tree and repair can also give each drop scaled to the total power that the same
# analysis feeds on a routed layout (IR_PROJECT_MW).
IR_PROJECT_MW ?=

ir-activity:
	@mkdir -p $(IR_DIR)
	sed -e 's#"signoff/faults[-a-z0-9]*\.toml"##' -e 's#^def = .*#def = "$(IR_DEF)"#' \
	  -e '1i name = "$(basename $(notdir $(IR_SIGNOFF_CONFIG)))-ir-estimate"' $(IR_SIGNOFF_CONFIG) > $(IR_DIR)/activity.toml
	-signoff run $(IR_DIR)/activity.toml -j $(IR_CORES) --only power --out $(IR_DIR)/activity \
	  > $(IR_DIR)/activity.log 2>&1
	@test -s $(IR_DIR)/activity/activity/activity.tcl \
	  || { tail -5 $(IR_DIR)/activity.log; echo "ir-activity: FAIL sign-off wrote no activity"; exit 1; }

ir-estimate: $(if $(IR_ACTIVITY),,ir-activity)
	@mkdir -p $(IR_DIR)
	rm -f $(IR_DIR)/*.vsrc $(IR_DIR)/phases.txt $(IR_DIR)/drops.tsv
	$(PYTHON) scripts/power_sources.py --def $(IR_DEF) --phase-dir $(IR_DIR) --phases-x $(IR_PHASES_X) \
	  --phases-y $(IR_PHASES_Y) --rail-volts 0.7 0
	START_DB=$(IR_DB) VIEW_CORNER=TT REPORTS_DIR=$(IR_DIR) ACTIVITY_TCL=$(IR_ACTIVITY_TCL) \
	  MACRO_EXTRA_MW=$(IR_MACRO_MW) $(ROUTER) -log $(IR_DIR)/estimate.log $(FLOW)/area_ir_estimate.tcl > /dev/null
	$(PYTHON) scripts/ir_estimate.py $(IR_DIR) --log $(IR_DIR)/estimate.log \
	  $(if $(IR_PROJECT_MW),--project-mw $(IR_PROJECT_MW)) > $(IR_DIR)/estimate.txt
	@sed -n '1,/^ *x from/p' $(IR_DIR)/estimate.txt
	@echo "ir-estimate: the drop at each phase is in $(IR_DIR)/estimate.txt"

.PHONY: ir-activity ir-estimate

# Release 1.7's outline trial takes the estimate of its placed layout at offsets in y alone, with sign-off's
# adjustment for each macro as in signoff/eag-area.toml, and each drop also scaled to the total power that the
# same analysis feeds on release 1.6's routed layout with its own sign-off activity (34.8 mW; its drop there read
# 1.47 / 1.45% against sign-off's 1.54 / 1.41%), since a placed layout has no clock tree and no repair.
AREA_IR_DEF ?= $(AREA_PLACED).def
AREA_IR_DIR ?= $(AREA_DIR)/ir
AREA_IR_CORES ?= 4
AREA_IR_MACRO_MW = 0.79
AREA_IR_PROJECT_MW = 34.8

area-ir-estimate:
	$(MAKE) --no-print-directory ir-estimate IR_DEF=$(AREA_IR_DEF) IR_DIR=$(AREA_IR_DIR) \
	  IR_SIGNOFF_CONFIG=$(AREA_SIGNOFF_CONFIG) IR_CORES=$(AREA_IR_CORES) IR_MACRO_MW=$(AREA_IR_MACRO_MW) \
	  IR_PHASES_X=0 IR_PHASES_Y="$(AREA_TRIAL_OFFSETS)" IR_PROJECT_MW=$(AREA_IR_PROJECT_MW)

.PHONY: area-ir-estimate

# COMPARISON LAYOUT
# A variant of this layout in build/area-NAME, with some means left out, measured as the layout itself is:
# sign-off's parasitics, slack, clocks, electrical, power and ir checks on a copy of the configuration that
# names the variant's files, and the ten worst IR instances.
#   make area-variant AREA_VARIANT=before AREA_VARIANT_SETTINGS="HOTSPOT_MEANS=0"
AREA_VARIANT ?=
AREA_VARIANT_SETTINGS ?=
AREA_VARIANT_DIR = $(BUILD)/area-$(AREA_VARIANT)
AREA_VARIANT_CONFIG = $(SIGNOFF_DIR)/area-$(AREA_VARIANT).toml
AREA_VARIANT_CORES ?= 4

area-variant:
	@test -n "$(AREA_VARIANT)" || { echo "area-variant: FAIL name the variant with AREA_VARIANT"; exit 1; }
	$(MAKE) area-layout AREA_DIR=$(AREA_VARIANT_DIR) $(AREA_VARIANT_SETTINGS)
	@mkdir -p $(SIGNOFF_DIR)
	sed -e 's#build/area/backend#$(AREA_VARIANT_DIR)/backend#g' -e '1i name = "eag-area-$(AREA_VARIANT)"' \
	  $(AREA_SIGNOFF_CONFIG) > $(AREA_VARIANT_CONFIG)
	-signoff run $(AREA_VARIANT_CONFIG) -j $(AREA_VARIANT_CORES) --only parasitics,slack,clocks,electrical,power,ir \
	  --out $(SIGNOFF_DIR)/area-$(AREA_VARIANT)
	$(PYTHON) scripts/ir_worst.py $(SIGNOFF_DIR)/area-$(AREA_VARIANT)/ir

.PHONY: area-variant

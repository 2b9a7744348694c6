# RELEASE 1.2: THE 1.0 GHZ GRADE
# Release 1.1's sources laid out again for clk at 1.000 ns, with the outline, pins and macro row of the
# release 1.1 final layout. The grade runs the shared stages in a build folder of its own, with its own
# constraints and floorplan.
GRADE_DIR = $(BUILD)/grade
GRADE_DESIGN_JSON = grade/design.json
GRADE_SDC_DIR = constraints/grade
GRADE_SYNTH = $(GRADE_DIR)/synth/eag.v
GRADE_RESULTS = $(GRADE_DIR)/backend/results
GRADE_FINAL = $(GRADE_RESULTS)/7_final
GRADE_START_DEF = $(ECO_FINAL).def
GRADE_FLOORPLAN_DEF = grade/floorplan.def
GRADE_HOTSPOT_RECORD = runs/grade-repair-1.rst

# The netlist is named, since the outer make exports the 900 MHz one.
GRADE_MAKE = $(MAKE) --no-print-directory GRADE_INNER=1 \
  SYNTH_DIR=$(GRADE_DIR)/synth DESIGN_JSON=$(GRADE_DESIGN_JSON) SYNTH_NETLIST_FILES=$(GRADE_SYNTH) \
  SYNTH_SDC=$(GRADE_SDC_DIR)/eag.sdc SYNTH_SDC_FILES="$(wildcard constraints/*.sdc $(GRADE_SDC_DIR)/*.sdc)" \
  SDC_FILE=$(GRADE_SDC_DIR)/eag.sdc LAYOUT_EXTRA_INPUTS="$(wildcard constraints/*.sdc) $(GRADE_FLOORPLAN_DEF)" \
  LAYOUT_DIR=$(GRADE_DIR)/layout BACKEND_DIR=$(GRADE_DIR)/backend \
  FLOORPLAN_SCRIPT=$(FLOW)/grade_floorplan.tcl FLOORPLAN_DEF=$(GRADE_FLOORPLAN_DEF) \
  CTS_STEPS="$(GRADE_CTS_STEPS)" CTS_SETTINGS='$(GRADE_CTS_SETTINGS)' $(GRADE_CTS_SETTINGS) \
  GLOBAL_ROUTE_ARGS="$(GRADE_GLOBAL_ROUTE_ARGS)" EGRESS_LOGIC_REGION=1

# TREE STEPS
# Release 1.3's chains dealt by clock leaf follow the grade's own steps: with the chains as stitched by location,
# the shift paths took 1,259 hold buffers and the grade 2,880 in all, over release 1.1's 2,823. Release 1.3's trim
# of the mean insertion is left out, since the grade has no insertion target: its target lies beyond any arrival.
GRADE_CTS_STEPS = $(FLOW)/scan.tcl $(FLOW)/grade_cts.tcl $(FLOW)/lp_cts.tcl
GRADE_CTS_SETTINGS = CTS_MEAN_TARGET=1000

# The grade's global route left 2 gcell edges over capacity in the strip above the macro row, 58 wires on 56
# tracks, once the router stopped its rounds early.
GRADE_GLOBAL_ROUTE_ARGS = -congestion_iterations 100

# OUTLINE AND PINS
# The outline, rows, tracks, macro row and signal pins of the release 1.1 final layout, cut from its DEF. The
# cut is committed, so that the grade places without the release 1.1 layout, and it is the reference of
# sign-off's frozen check. The rule below cuts it again from that layout, which must come out the same; it runs
# only where release 1.1's layout builds, since its netlist patch names the cells of a netlist synthesized
# before the early read.
$(GRADE_DIR)/floorplan.def: $(GRADE_START_DEF) scripts/def_floorplan.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/def_floorplan.py --def $< --macros fakeram_256x128 --output $@

grade-floorplan-cut: $(GRADE_DIR)/floorplan.def
	@cmp -s $< $(GRADE_FLOORPLAN_DEF) || { diff $< $(GRADE_FLOORPLAN_DEF) | head -20; \
	  echo "grade-floorplan-cut: FAIL $(GRADE_FLOORPLAN_DEF) differs from the cut of $(GRADE_START_DEF)"; exit 1; }
	@echo "grade-floorplan-cut: PASS $(GRADE_FLOORPLAN_DEF) is the cut of $(GRADE_START_DEF)"

grade-synth: eco-sources
	$(GRADE_MAKE) $(GRADE_SYNTH)

grade-place: eco-sources
	$(GRADE_MAKE) $(GRADE_DIR)/layout/results/3_place.odb

grade-cts: grade-place
	$(GRADE_MAKE) $(GRADE_RESULTS)/4_cts.odb

grade-layout: grade-place
	$(GRADE_MAKE) $(GRADE_FINAL).gds

.PHONY: grade-synth grade-place grade-cts grade-layout grade-floorplan-cut

# TRIAL
# The placed netlist with the tree, timed at SS before any repair: failing paths by class and the slack of
# each lane loop stage.
grade-trial: grade-place
	@mkdir -p $(GRADE_DIR)/trial
	START_DB=$(GRADE_DIR)/layout/results/3_place.odb REPORTS_DIR=$(GRADE_DIR)/trial SDC_FILE=$(GRADE_SDC_DIR)/eag.sdc \
	  $(ROUTER) -log $(GRADE_DIR)/trial/trial.log $(FLOW)/grade_trial.tcl > /dev/null
	@cat $(GRADE_DIR)/trial/trial_classes.rpt

.PHONY: grade-trial

# FLOORPLAN AND SCAN CHECK
# The outline is release 1.1's, so the utilization follows the grade's netlist. Its bound is the 900 MHz
# target plus two points: the grade's netlist starts at 54.6% of the core, and the tree, repair and hold
# buffers bring the routed core to 59%, which routed without overflow once the channel mouths were kept free.
GRADE_UTILIZATION_MAX = 56

grade-check-floorplan: $(GRADE_FINAL).def
	$(PYTHON) scripts/check_floorplan.py --def $< --netlist $(GRADE_SYNTH) --lef-dir $(PLATFORM_DIR)/lef \
	  --utilization $(CORE_UTILIZATION) --utilization-max $(GRADE_UTILIZATION_MAX) --aspect $(DIE_ASPECT_RATIO) \
	  --channel $(MACRO_CHANNEL) --halo $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y) \
	  --layers $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) --chains $(SCAN_CHAINS)

# The outer make reaches the grade's files through the inner make, and only there.
ifndef GRADE_INNER
$(GRADE_FINAL).def $(GRADE_FINAL).odb $(GRADE_FINAL).gds $(GRADE_FINAL).v: | grade-layout ;
endif

# EQUIVALENCE
# The final netlist against the release 1.1 RTL. The proof starts from any power-up state, in which the copy of
# the ready register may differ from the register for one cycle, and it finds no relation for the copy. So the
# copy is first checked to take the register's next state, scan enable and clock root, and then folded back:
# its readers go to the register, and the folded netlist is proved. The inner make takes that netlist as built.
GRADE_FOLDED = $(GRADE_DIR)/fold/eag.v

$(GRADE_FOLDED): $(GRADE_FINAL).odb $(FLOW)/fold_copy.tcl
	@mkdir -p $(@D)
	START_DB=$< OUTPUT_NETLIST=$@ COPY_NAME=u_ingress.ready_copy_reg COPY_SOURCE='u_ingress.ready_reg*' \
	  $(ROUTER) -log $(@D)/fold.log $(FLOW)/fold_copy.tcl > /dev/null || { grep -h '^FAIL' $(@D)/fold.log; exit 1; }
	@grep -h '^PASS\|^fold:' $(@D)/fold.log

grade-equivalence: $(GRADE_FOLDED)
	$(MAKE) --no-print-directory -o $< equivalence EQ_NETLIST=$< EQ_DIR=$(BUILD)/equivalence-grade \
	  DESIGN_JSON=$(GRADE_DESIGN_JSON) SYNTH_DIR=$(GRADE_DIR)/synth


.PHONY: grade-check-floorplan grade-equivalence

# BUMP FEED POINTS
# Sign-off's power sources for the outline, with the bump grid at the phase where the IR estimate of the routed
# grade read its worst drop (make ir-estimate over one repeat of the grid), GRADE_BUMP_OFFSET_X and _Y um from
# the die's centre. The committed file is written from the final DEF and must come out the same.
GRADE_BUMPS_CONFIG = signoff/bumps-1g.toml
GRADE_BUMP_OFFSET_X = 45
GRADE_BUMP_OFFSET_Y = 30

$(GRADE_DIR)/bumps.toml: $(GRADE_FINAL).def scripts/power_sources.py FORCE
	$(PYTHON) scripts/power_sources.py --def $< --offset-x $(GRADE_BUMP_OFFSET_X) --offset-y $(GRADE_BUMP_OFFSET_Y) --toml \
	  --title "The outline of release 1.1, the grid at the grade's worst phase, $(GRADE_BUMP_OFFSET_X) um east and $(GRADE_BUMP_OFFSET_Y) um north of the die's centre." > $@

grade-bumps-check: $(GRADE_DIR)/bumps.toml
	@cmp -s $< $(GRADE_BUMPS_CONFIG) || { echo "grade-bumps-check: FAIL $(GRADE_BUMPS_CONFIG) differs from the feed points of $(GRADE_FINAL).def"; exit 1; }
	@echo "grade-bumps-check: PASS $(GRADE_BUMPS_CONFIG) holds the feed points of $(GRADE_FINAL).def"

.PHONY: grade-bumps-check

# EARLY SIGN-OFF
# The grade placed from its own synthesis in the release 1.1 outline, and sign-off's early run on it, in CI.
grade-early: grade-place
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(GRADE_DIR)/layout/results/3_place.def \
	  --out $(SIGNOFF_DIR)/early-1g

.PHONY: grade-early

# PICTURE
grade-picture: grade-layout
	$(GRADE_MAKE) $(GRADE_DIR)/backend/reports/7_final.png

.PHONY: grade-picture

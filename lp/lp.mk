# RELEASE 1.3: POWER RECOVERY OF THE 900 MHZ DATABASE
# Release 1.1's function laid out again at 900 MHz for lower power, in release 1.1's outline and pins. The
# netlist is release 1.1's own synthesis (the reference of its equivalence), the floorplan reads the committed
# cut of the release 1.1 final layout, as the grade's does, and the shared stages run in a build folder of
# their own with this layout's tree, scan and ECO steps and settings.
LP_DIR = $(BUILD)/lp
LP_SYNTH = $(ECO_SYNTH)
LP_RESULTS = $(LP_DIR)/backend/results
LP_FINAL = $(LP_RESULTS)/7_final
LP_PLACED = $(LP_DIR)/layout/results/3_place
LP_FLOORPLAN_DEF = $(GRADE_FLOORPLAN_DEF)
LP_HOTSPOT_RECORD = runs/lp-ir-1.rst
LP_SIGNOFF_CONFIG = signoff/eag-lp.toml

# TREE SETTINGS
# The leaves are drawn at most 20 um across and driven by the smaller SLVT buffers, from BUFx4f up, and the
# roots of the gated trees from BUFx12f up, each sized by the tree builder to its load within its 40 ps slew
# aim; the rest of the tree is built from release 1.1's cells, so that the trunk and the branches to the port
# registers keep their structure. The roots include the trunk's, which the tree builder sizes to a BUFx12f. No
# leaf is upsized afterwards for its length. At the end of the tree stage, the buffers and clock gates that
# reach the most registers take the next larger cell, in up to three passes, while the mean arrival on
# estimated wires is later than 221.9 ps: release 1.1's tree reads 222.7 ps there for a signed-off 197.4 ps,
# and a trial of this one 223.5 ps for 198.2 ps. The ready register takes a tap below 40 ps of estimated slack
# to ingress_ready, not 20. The port buffers take the RVT cell, which is a few ps slower, as the ingress inputs'
# hold welcomes, and leaks far less at SS (36 uW for the SLVT port buffers of release 1.1, 1 uW here);
# ingress_ready keeps the SLVT cell.
LP_CTS_SETTINGS = CTS_BUFFERS="$(LP_TREE_BUFFERS)" CTS_LEAF_BUFFERS="$(LP_LEAF_BUFFERS)" \
  CTS_ROOT_BUFFERS="$(LP_ROOT_BUFFERS)" CTS_CLUSTER_DIAMETER=20 CTS_LONG_LEAF=0 CTS_TRIM_GATES=1 \
  CTS_MEAN_TARGET=221.9 READY_MARGIN=40 PORT_BUFFER_CELL=BUFx4f_ASAP7_75t_R PORT_BUFFER_FAST_PORTS=ingress_ready
LP_TREE_BUFFERS = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
LP_LEAF_BUFFERS = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
LP_ROOT_BUFFERS = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL

# CROSSING THE MACROS
# The global route after the setup repair left two gcell edges a track over capacity at the west face of the
# north-east macro, on M6, on nets from the egress slot registers along the east edge to the egress read logic
# in the channel west of that macro. Over a macro M6 is the one horizontal layer left open and no cell pin is
# reached there, and the router reported free tracks on both edges: only the tenth held back for the detailed
# router was short. M6 and M7 hold nothing back here. The detailed route must still end without a violation.

# The netlist is named, since the outer make exports the release 1.0 one. The floorplan keeps release 1.1's
# ready register alone: it makes no copy of it, as the grade does.
LP_MAKE = $(MAKE) --no-print-directory LP_INNER=1 \
  SYNTH_DIR=$(ECO_DIR)/synth DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_NETLIST_FILES=$(LP_SYNTH) \
  SDC_FILE=constraints/eag.sdc LAYOUT_EXTRA_INPUTS="$(LP_FLOORPLAN_DEF)" \
  LAYOUT_DIR=$(LP_DIR)/layout BACKEND_DIR=$(LP_DIR)/backend \
  FLOORPLAN_SCRIPT=$(FLOW)/grade_floorplan.tcl FLOORPLAN_DEF=$(LP_FLOORPLAN_DEF) READY_COPY=0 \
  CTS_STEPS="$(FLOW)/scan.tcl $(FLOW)/grade_cts.tcl $(FLOW)/lp_cts.tcl" CTS_SETTINGS='$(LP_CTS_SETTINGS)' $(LP_CTS_SETTINGS) \
  ECO_STEPS=$(FLOW)/lp_eco.tcl ECO_KEEP_VT_WIRES=1 GLOBAL_ROUTE_ARGS="$(GRADE_GLOBAL_ROUTE_ARGS)" ROUTE_UPPER_ADJUSTMENT=0

lp-synth: eco-synth

lp-place: eco-sources
	$(LP_MAKE) $(LP_PLACED).odb

lp-cts: lp-place
	$(LP_MAKE) $(LP_RESULTS)/4_cts.odb

lp-route: lp-cts
	$(LP_MAKE) $(LP_RESULTS)/5_route.odb

lp-layout: lp-place
	$(LP_MAKE) $(LP_FINAL).gds

lp-picture: lp-layout
	$(LP_MAKE) $(LP_DIR)/backend/reports/7_final.png

.PHONY: lp-synth lp-place lp-cts lp-route lp-layout lp-picture

# The outer make reaches this layout's files through the inner make, and only there.
ifndef LP_INNER
$(LP_FINAL).def $(LP_FINAL).odb $(LP_FINAL).gds $(LP_FINAL).v: | lp-layout ;
$(LP_PLACED).def $(LP_PLACED).odb: | lp-place ;
endif

# FLOORPLAN AND SCAN CHECK
# The outline is release 1.1's and so is the netlist, so the bound on utilization is the grade's.
lp-check-floorplan: $(LP_FINAL).def
	$(PYTHON) scripts/check_floorplan.py --def $< --netlist $(LP_SYNTH) --lef-dir $(PLATFORM_DIR)/lef \
	  --utilization $(CORE_UTILIZATION) --utilization-max $(GRADE_UTILIZATION_MAX) --aspect $(DIE_ASPECT_RATIO) \
	  --channel $(MACRO_CHANNEL) --halo $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y) \
	  --layers $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) --chains $(SCAN_CHAINS)

# The placed layout's chains, in CI
lp-check-placed: $(LP_PLACED).def
	$(PYTHON) scripts/check_floorplan.py --def $< --netlist $(LP_SYNTH) --lef-dir $(PLATFORM_DIR)/lef \
	  --utilization $(CORE_UTILIZATION) --utilization-max $(GRADE_UTILIZATION_MAX) --aspect $(DIE_ASPECT_RATIO) \
	  --channel $(MACRO_CHANNEL) --halo $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y) \
	  --layers $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) --chains $(SCAN_CHAINS)

.PHONY: lp-check-floorplan lp-check-placed

# EQUIVALENCE
# The final netlist against release 1.1's RTL. The inner make takes the netlist as built.
lp-equivalence: $(LP_FINAL).v eco-synth
	$(MAKE) --no-print-directory -o $< equivalence EQ_NETLIST=$< EQ_DIR=$(BUILD)/equivalence-lp \
	  DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_DIR)/synth

.PHONY: lp-equivalence

# EARLY SIGN-OFF
# The placed layout and sign-off's early run on it, in CI.
lp-early: lp-place
	signoff run $(LP_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(LP_PLACED).def --out $(SIGNOFF_DIR)/early-lp

.PHONY: lp-early

# POWER BY CLASS
# Sign-off's power check alone on a layout, on its own folder, and the instance report split into classes:
# on the power virus at TT, the same with the cells' leakage at SS beside it, and on the sustained workload.
# LP_POWER_CONFIG names the configuration of the layout to measure, LP_POWER_NAME the folder.
LP_POWER_CONFIG ?= $(LP_SIGNOFF_CONFIG)
LP_POWER_NAME ?= lp
LP_POWER_DEF ?= $(LP_FINAL).def
LP_POWER_MACRO_MW ?= 0.79
LP_POWER_DIR = $(SIGNOFF_DIR)/power-$(LP_POWER_NAME)
LP_POWER_CORES ?= 4
LP_POWER_LEAKAGE_MAX ?=

lp-power:
	@mkdir -p $(LP_POWER_DIR)
	$(PYTHON) scripts/power_config.py --config $(LP_POWER_CONFIG) --corner SS --output $(LP_POWER_DIR)/ss.toml
	$(PYTHON) scripts/power_config.py --config $(LP_POWER_CONFIG) --workload test=sustained \
	  --output $(LP_POWER_DIR)/sustained.toml
	signoff run $(LP_POWER_CONFIG) -j $(LP_POWER_CORES) --only power --out $(LP_POWER_DIR)/virus > $(LP_POWER_DIR)/virus.log & \
	signoff run $(LP_POWER_DIR)/ss.toml -j $(LP_POWER_CORES) --only power --out $(LP_POWER_DIR)/ss > $(LP_POWER_DIR)/ss.log & \
	signoff run $(LP_POWER_DIR)/sustained.toml -j $(LP_POWER_CORES) --only power --out $(LP_POWER_DIR)/sustained \
	  > $(LP_POWER_DIR)/sustained.log & \
	wait
	@for run in virus ss sustained; do grep -q '^figures: power_mw=' $(LP_POWER_DIR)/$$run.log || \
	  { tail -5 $(LP_POWER_DIR)/$$run.log; echo "lp-power: FAIL the $$run run gave no power"; exit 1; }; done
	$(PYTHON) scripts/power_classes.py --tsv $(LP_POWER_DIR)/virus/power/instances.tsv --def $(LP_POWER_DEF) \
	  --leakage-tsv $(LP_POWER_DIR)/ss/power/instances.tsv --report $(LP_POWER_DIR)/virus/report.json \
	  --macro-mw $(LP_POWER_MACRO_MW) --title "power virus at TT, cells' leakage at SS beside" \
	  $(if $(LP_POWER_LEAKAGE_MAX),--leakage-max $(LP_POWER_LEAKAGE_MAX)) > $(LP_POWER_DIR)/virus.classes \
	  || { cat $(LP_POWER_DIR)/virus.classes; exit 1; }
	$(PYTHON) scripts/power_classes.py --tsv $(LP_POWER_DIR)/sustained/power/instances.tsv --def $(LP_POWER_DEF) \
	  --report $(LP_POWER_DIR)/sustained/report.json --macro-mw $(LP_POWER_MACRO_MW) \
	  --title "sustained workload at TT" > $(LP_POWER_DIR)/sustained.classes
	@cat $(LP_POWER_DIR)/virus.classes
	@grep -h '^groups\|^cells without' $(LP_POWER_DIR)/sustained.classes

.PHONY: lp-power

# STEP AND COMPARISON LAYOUTS
# A variant of this layout in build/lp-NAME, with some means left out, measured as the layout itself is:
# sign-off's parasitics, slack, clocks, electrical, power and ir checks on a copy of the configuration that
# names the variant's files, the power by class, the hold buffers by class and the ten worst IR instances.
#   make lp-variant LP_VARIANT=tree LP_VARIANT_SETTINGS="LP_SCAN_BY_LEAF=0 LP_RECOVER=0"
#   make lp-variant LP_VARIANT=before LP_VARIANT_SETTINGS="HOTSPOT_MEANS=0"
LP_VARIANT ?=
LP_VARIANT_SETTINGS ?=
LP_VARIANT_DIR = $(BUILD)/lp-$(LP_VARIANT)
LP_VARIANT_CONFIG = $(SIGNOFF_DIR)/lp-$(LP_VARIANT).toml

lp-variant:
	@test -n "$(LP_VARIANT)" || { echo "lp-variant: FAIL name the variant with LP_VARIANT"; exit 1; }
	$(MAKE) lp-layout LP_DIR=$(LP_VARIANT_DIR) $(LP_VARIANT_SETTINGS)
	@mkdir -p $(SIGNOFF_DIR)
	sed -e 's#build/lp/backend#$(LP_VARIANT_DIR)/backend#g' -e '1i name = "eag-lp-$(LP_VARIANT)"' \
	  $(LP_SIGNOFF_CONFIG) > $(LP_VARIANT_CONFIG)
	-signoff run $(LP_VARIANT_CONFIG) -j $(LP_POWER_CORES) --only parasitics,slack,clocks,electrical,power,ir \
	  --out $(SIGNOFF_DIR)/lp-$(LP_VARIANT)
	$(MAKE) lp-power LP_POWER_CONFIG=$(LP_VARIANT_CONFIG) LP_POWER_DEF=$(LP_VARIANT_DIR)/backend/results/7_final.def \
	  LP_POWER_NAME=lp-$(LP_VARIANT)
	$(PYTHON) scripts/hold_classes.py --def $(LP_VARIANT_DIR)/backend/results/7_final.def
	$(PYTHON) scripts/ir_worst.py $(SIGNOFF_DIR)/lp-$(LP_VARIANT)/ir

.PHONY: lp-variant

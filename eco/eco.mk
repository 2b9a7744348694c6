# RELEASE 1.1 LAYOUT
# The ECO starts from the release 1.0 final database and never from a new
# layout. Each stage is remade when the content of its inputs changes.
ECO_DIR = $(BUILD)/eco1
ECO_RESULTS = $(ECO_DIR)/results
ECO_REPORTS = $(ECO_DIR)/reports
ECO_LOGS = $(ECO_DIR)/logs
ECO_STAMPS = $(ECO_DIR)/stamps
ECO_SYNTH = $(ECO_DIR)/synth/eag.v
ECO_NETLIST_PATCH = eco/netlist.patch
ECO_FINAL = $(ECO_RESULTS)/eco1_final

define eco_stage
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	START_DB=$(1) OUTPUT_DB=$@ REPORTS_DIR=$(ECO_REPORTS) $(2) \
	  $(BACKEND_ROUTER) -log $(ECO_LOGS)/$(basename $(@F)).log $(FLOW)/$(3)
endef

# SYNTHESIS OF THE CHANGED RTL
# It names the new registers and is the reference of the ECO netlist's equivalence.
eco-synth: eco-sources
	$(MAKE) --no-print-directory $(ECO_SYNTH) SYNTH_DIR=$(ECO_DIR)/synth DESIGN_JSON=$(ECO_DESIGN_JSON)

# NETLIST PATCH
# The patch is committed. It is written again from its sources and the
# release 1.0 netlist, and must come out the same.
$(ECO_DIR)/netlist.patch: $(ECO_PATCH_LOGIC) eco/patch_ports.txt scripts/eco_patch.py $(BACKEND_RESULTS)/7_final.odb eco-synth
	$(PYTHON) scripts/eco_patch.py --logic $(ECO_PATCH_LOGIC) --ports eco/patch_ports.txt \
	  --start $(BACKEND_RESULTS)/7_final.v --synth $(ECO_SYNTH) --output $@

eco-patch: $(ECO_DIR)/netlist.patch
	@cmp -s $< $(ECO_NETLIST_PATCH) || { diff $< $(ECO_NETLIST_PATCH) | head -20; \
	  echo "eco-patch: FAIL $(ECO_NETLIST_PATCH) differs from the patch written now ($<)"; exit 1; }
	@echo "eco-patch: PASS $(ECO_NETLIST_PATCH) is the patch written from its sources"

# STAGES
$(ECO_STAMPS)/patch: $(BACKEND_RESULTS)/7_final.odb $(ECO_NETLIST_PATCH) $(FLOW)/eco1_patch.tcl $(BACKEND_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(ECO_RESULTS)/1_patch.odb: $(ECO_STAMPS)/patch
	$(call eco_stage,$(BACKEND_RESULTS)/7_final.odb,ECO_PATCH=$(ECO_NETLIST_PATCH),eco1_patch.tcl)

$(ECO_STAMPS)/route: $(ECO_RESULTS)/1_patch.odb $(FLOW)/eco1_route.tcl $(BACKEND_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(DETAILED_ROUTE_ARGS))

$(ECO_RESULTS)/2_route.odb: $(ECO_STAMPS)/route
	$(call eco_stage,$(ECO_RESULTS)/1_patch.odb,,eco1_route.tcl)

$(ECO_STAMPS)/repair: $(ECO_RESULTS)/2_route.odb $(FLOW)/eco1_repair.tcl $(BACKEND_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(HOLD_REPAIR_ARGS) $(DETAILED_ROUTE_ARGS))

$(ECO_RESULTS)/3_repair.odb: $(ECO_STAMPS)/repair
	$(call eco_stage,$(ECO_RESULTS)/2_route.odb,PATCH_DB=$(ECO_RESULTS)/1_patch.odb,eco1_repair.tcl)

$(ECO_STAMPS)/finish: $(ECO_RESULTS)/3_repair.odb $(FLOW)/eco1_finish.tcl $(BACKEND_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(ECO_FINAL).odb: $(ECO_STAMPS)/finish
	$(call eco_stage,$(ECO_RESULTS)/3_repair.odb,FILL_LIST=$(ECO_RESULTS)/1_patch.fillers,eco1_finish.tcl)

$(ECO_FINAL).def $(ECO_FINAL).v: $(ECO_FINAL).odb ;

$(ECO_STAMPS)/gds: $(ECO_FINAL).def scripts/merge_gds.py FORCE
	$(call stamp,$(filter-out FORCE,$^),$(GDS_ALLOW_EMPTY))

$(ECO_FINAL).gds: $(ECO_STAMPS)/gds
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(ECO_FINAL).def --platform $(PLATFORM_DIR) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --output $@ > $(ECO_LOGS)/eco1_final_gds.log 2>&1 || (tail -20 $(ECO_LOGS)/eco1_final_gds.log; exit 1)

$(ECO_REPORTS)/eco1_final.png: $(ECO_FINAL).def scripts/layout_picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_MARK=$(ECO_RESULTS)/3_repair.cells $(BACKEND_VIEWER) scripts/layout_picture.tcl

eco-layout: $(ECO_FINAL).gds

.PHONY: eco-synth eco-patch eco-layout

# The floorplan and scan check on the ECO's final layout
eco-check-floorplan: $(ECO_FINAL).def

.PHONY: eco-check-floorplan

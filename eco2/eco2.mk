# RELEASE 1.4 LAYOUT
# The ECO starts from the release 1.3 final database. Each stage is remade when the content of its inputs changes.
ECO2_DIR = $(BUILD)/eco2
ECO2_RESULTS = $(ECO2_DIR)/results
ECO2_REPORTS = $(ECO2_DIR)/reports
ECO2_LOGS = $(ECO2_DIR)/logs
ECO2_STAMPS = $(ECO2_DIR)/stamps
ECO2_NETLIST_PATCH = eco2/netlist.patch
ECO2_FINAL = $(ECO2_RESULTS)/eco2_final

define eco2_stage
	@mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS)
	START_DB=$(1) OUTPUT_DB=$@ REPORTS_DIR=$(ECO2_REPORTS) $(2) \
	  $(BACKEND_ROUTER) -log $(ECO2_LOGS)/$(basename $(@F)).log $(FLOW)/$(3)
endef

# NETLIST PATCH
# The patch is committed. It is written again from its sources and the release 1.3 netlist, and must come out
# the same. The patch logic holds no register, so the release 1.3 synthesis serves for names.
$(ECO2_DIR)/netlist.patch: $(ECO2_PATCH_LOGIC) eco2/patch_ports.txt scripts/eco_patch.py $(LP_FINAL).v
	$(PYTHON) scripts/eco_patch.py --logic $(ECO2_PATCH_LOGIC) --ports eco2/patch_ports.txt --start $(LP_FINAL).v \
	  --synth $(LP_SYNTH) --prefix eco2_ --revision $(ECO2_REVISION) --start-release 1.3 \
	  --title "release 1.4, in the names of the release 1.3 final netlist" --output $@

eco2-patch: $(ECO2_DIR)/netlist.patch
	@cmp -s $< $(ECO2_NETLIST_PATCH) || { diff $< $(ECO2_NETLIST_PATCH) | head -20; \
	  echo "eco2-patch: FAIL $(ECO2_NETLIST_PATCH) differs from the patch written now ($<)"; exit 1; }
	@echo "eco2-patch: PASS $(ECO2_NETLIST_PATCH) is the patch written from its sources"

# STAGES
$(ECO2_STAMPS)/patch: $(LP_FINAL).odb $(ECO2_NETLIST_PATCH) $(FLOW)/eco2_patch.tcl $(BACKEND_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(ECO2_RESULTS)/1_patch.odb: $(ECO2_STAMPS)/patch
	$(call eco2_stage,$(LP_FINAL).odb,ECO_PATCH=$(ECO2_NETLIST_PATCH),eco2_patch.tcl)

$(ECO2_STAMPS)/route: $(ECO2_RESULTS)/1_patch.odb $(FLOW)/eco1_route.tcl $(BACKEND_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(DETAILED_ROUTE_ARGS))

$(ECO2_RESULTS)/2_route.odb: $(ECO2_STAMPS)/route
	$(call eco2_stage,$(ECO2_RESULTS)/1_patch.odb,,eco1_route.tcl)

$(ECO2_STAMPS)/repair: $(ECO2_RESULTS)/2_route.odb $(FLOW)/eco1_repair.tcl $(BACKEND_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(HOLD_REPAIR_ARGS) $(DETAILED_ROUTE_ARGS))

$(ECO2_RESULTS)/3_repair.odb: $(ECO2_STAMPS)/repair
	$(call eco2_stage,$(ECO2_RESULTS)/2_route.odb,PATCH_DB=$(ECO2_RESULTS)/1_patch.odb,eco1_repair.tcl)

$(ECO2_STAMPS)/finish: $(ECO2_RESULTS)/3_repair.odb $(FLOW)/eco1_finish.tcl $(BACKEND_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(ECO2_FINAL).odb: $(ECO2_STAMPS)/finish
	$(call eco2_stage,$(ECO2_RESULTS)/3_repair.odb,FILL_LIST=$(ECO2_RESULTS)/1_patch.fillers FILL_PREFIX=ECO2_FILLER_,eco1_finish.tcl)

$(ECO2_FINAL).def $(ECO2_FINAL).v: $(ECO2_FINAL).odb ;

$(ECO2_STAMPS)/gds: $(ECO2_FINAL).def scripts/merge_gds.py FORCE
	$(call stamp,$(filter-out FORCE,$^),$(GDS_ALLOW_EMPTY))

$(ECO2_FINAL).gds: $(ECO2_STAMPS)/gds
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(ECO2_FINAL).def --platform $(PLATFORM_DIR) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --output $@ > $(ECO2_LOGS)/eco2_final_gds.log 2>&1 || (tail -20 $(ECO2_LOGS)/eco2_final_gds.log; exit 1)

$(ECO2_REPORTS)/eco2_final.png: $(ECO2_FINAL).def scripts/layout_picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_MARK=$(ECO2_RESULTS)/3_repair.cells $(BACKEND_VIEWER) scripts/layout_picture.tcl

eco2-layout: $(ECO2_FINAL).gds

eco2-picture: $(ECO2_REPORTS)/eco2_final.png

.PHONY: eco2-patch eco2-layout eco2-picture

# METAL-ONLY REHEARSAL
# REVISION bit 0 moves from its TIELO to its TIEHI on the release 1.4 final database, so the part reads 3.
METAL_DIR = $(BUILD)/metal
METAL_RESULTS = $(METAL_DIR)/results
METAL_REPORTS = $(METAL_DIR)/reports
METAL_LOGS = $(METAL_DIR)/logs
METAL_STAMPS = $(METAL_DIR)/stamps
METAL_FINAL = $(METAL_RESULTS)/metal_final
METAL_FLIP_NET = eco2_revision_0

$(METAL_STAMPS)/flip: $(ECO2_FINAL).odb $(FLOW)/metal_flip.tcl $(BACKEND_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(METAL_FLIP_NET) $(DETAILED_ROUTE_ARGS))

$(METAL_FINAL).odb: $(METAL_STAMPS)/flip
	@mkdir -p $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS)
	START_DB=$(ECO2_FINAL).odb OUTPUT_DB=$@ REPORTS_DIR=$(METAL_REPORTS) FLIP_NET=$(METAL_FLIP_NET) \
	  $(BACKEND_ROUTER) -log $(METAL_LOGS)/metal_final.log $(FLOW)/metal_flip.tcl

$(METAL_FINAL).def $(METAL_FINAL).v: $(METAL_FINAL).odb ;

$(METAL_STAMPS)/gds: $(METAL_FINAL).def scripts/merge_gds.py FORCE
	$(call stamp,$(filter-out FORCE,$^),$(GDS_ALLOW_EMPTY))

$(METAL_FINAL).gds: $(METAL_STAMPS)/gds
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(METAL_FINAL).def --platform $(PLATFORM_DIR) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --output $@ > $(METAL_LOGS)/metal_final_gds.log 2>&1 || (tail -20 $(METAL_LOGS)/metal_final_gds.log; exit 1)

metal-layout: $(METAL_FINAL).gds

.PHONY: metal-layout

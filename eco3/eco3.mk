# RELEASE 1.6 LAYOUT
# The metal-only change starts from the release 1.4 final database. Its stages are written once and made twice:
# for release 1.6 with the mapping, and for the rehearsal with one spare connection. Each stage is remade when the
# content of its inputs changes.
ECO3_DIR = $(BUILD)/eco3
ECO3_MAPPING = eco3/mapping.json
ECO3_FINAL = $(ECO3_DIR)/results/eco3_final
ECO3_REHEARSAL_DIR = $(BUILD)/eco3-rehearsal
ECO3_REHEARSAL_MAPPING = eco3/rehearsal.json
ECO3_REHEARSAL_FINAL = $(ECO3_REHEARSAL_DIR)/results/eco3_final

# The mapped nets route alone, up to M5. Every layer from V5 up is release 1.4's.
ECO3_TOP_LAYER = M5
ECO3_FROZEN_FROM = V5
ECO3_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# $(1) folder, $(2) start database, $(3) settings, $(4) script, $(5) log name
define eco3_stage
	@mkdir -p $(1)/results $(1)/reports $(1)/logs
	START_DB=$(2) REPORTS_DIR=$(1)/reports $(3) \
	  $(BACKEND_ROUTER) -log $(1)/logs/$(5).log $(FLOW)/$(4)
endef

# $(1) start DEF, $(2) final DEF, $(3) mapping
define eco3_check_metal
	$(PYTHON) scripts/check_metal_change.py --start $(1) --final $(2) --mapping $(3) --tech-lef $(ECO3_TECH_LEF) \
	  --frozen-from $(ECO3_FROZEN_FROM)
endef

# STAGES
# $(1) folder, $(2) mapping. The patch wires in the spares, moves the loads and flips the REVISION bits. The
# route reads the patched DEF into a scratch database, holds every other net and routes the mapped nets. The
# splice puts their wiring into the patched database and checks the whole layout; the metal check then compares
# it with release 1.4's, and its failure fails the stage.
define eco3_layout
$(1)/stamps/patch: $(ECO2_FINAL).odb $(2) $(FLOW)/eco3_patch.tcl $(BACKEND_INPUTS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),)

$(1)/results/1_patch.odb: $(1)/stamps/patch
	$$(call eco3_stage,$(1),$(ECO2_FINAL).odb,OUTPUT_DB=$$@ ECO_MAPPING=$(2),eco3_patch.tcl,1_patch)

$(1)/results/1_patch.def $(1)/results/1_patch.v $(1)/results/1_patch.nets $(1)/results/1_patch.cells \
  $(1)/results/1_patch.area: $(1)/results/1_patch.odb ;

$(1)/stamps/route: $(1)/results/1_patch.def $(1)/results/1_patch.nets $(FLOW)/eco3_route.tcl FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(MIN_ROUTING_LAYER) $(ECO3_TOP_LAYER) $(DETAILED_ROUTE_ARGS))

$(1)/results/2_route.def: $(1)/results/2_route.wires ;

$(1)/results/2_route.wires: $(1)/stamps/route
	$$(call eco3_stage,$(1),$(1)/results/1_patch.odb,OUTPUT_WIRES=$$@ ECO_TOP_LAYER=$(ECO3_TOP_LAYER),eco3_route.tcl,2_route)

$(1)/stamps/splice: $(1)/results/1_patch.odb $(1)/results/2_route.wires $(FLOW)/eco3_splice.tcl \
  $(ECO2_FINAL).def $(2) scripts/check_metal_change.py $(BACKEND_INPUTS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(ECO3_FROZEN_FROM))

$(1)/results/eco3_final.odb: $(1)/stamps/splice
	$$(call eco3_stage,$(1),$(1)/results/1_patch.odb,OUTPUT_DB=$$@ ROUTED_WIRES=$(1)/results/2_route.wires,eco3_splice.tcl,eco3_final)
	$$(call eco3_check_metal,$(ECO2_FINAL).def,$(1)/results/eco3_final.def,$(2)) > $(1)/reports/metal_change.rpt; \
	  status=$$$$?; cat $(1)/reports/metal_change.rpt; exit $$$$status

$(1)/results/eco3_final.def $(1)/results/eco3_final.v $(1)/results/eco3_final.spef: $(1)/results/eco3_final.odb ;

$(1)/stamps/gds: $(1)/results/eco3_final.def scripts/merge_gds.py FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(GDS_ALLOW_EMPTY))

$(1)/results/eco3_final.gds: $(1)/stamps/gds
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(1)/results/eco3_final.def --platform $(PLATFORM_DIR) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --output $$@ > $(1)/logs/eco3_final_gds.log 2>&1 \
	  || (tail -20 $(1)/logs/eco3_final_gds.log; exit 1)

# The changed area: the mapped nets' wires as the scratch route left them, the spares used in one colour and the
# other cells wired in another.
$(1)/reports/eco3_final.png: $(1)/results/2_route.def $(1)/results/1_patch.cells $(1)/results/1_patch.area \
  scripts/layout_picture.tcl
	LAYOUT_DEF=$(1)/results/2_route.def LAYOUT_PNG=$$@ LAYOUT_MARK=$(1)/results/1_patch.cells \
	  LAYOUT_AREA="$$$$(cat $(1)/results/1_patch.area)" LAYOUT_LAYERS="M2 V2 M3 V3 M4 V4 M5" LAYOUT_WIDTH=1200 \
	  $(BACKEND_VIEWER) scripts/layout_picture.tcl
endef

$(eval $(call eco3_layout,$(ECO3_DIR),$(ECO3_MAPPING)))
$(eval $(call eco3_layout,$(ECO3_REHEARSAL_DIR),$(ECO3_REHEARSAL_MAPPING)))

# TARGETS
eco3-layout: $(ECO3_FINAL).gds

# The stage's metal check on its own, as the planted faults run it
eco3-check-metal: $(ECO3_FINAL).def $(ECO2_FINAL).def
	$(call eco3_check_metal,$(ECO2_FINAL).def,$(ECO3_FINAL).def,$(ECO3_MAPPING))

eco3-picture: $(ECO3_DIR)/reports/eco3_final.png

eco3-rehearsal: $(ECO3_REHEARSAL_FINAL).gds $(ECO3_REHEARSAL_DIR)/reports/eco3_final.png

eco3-rehearsal-check-metal: $(ECO3_REHEARSAL_FINAL).def $(ECO2_FINAL).def
	$(call eco3_check_metal,$(ECO2_FINAL).def,$(ECO3_REHEARSAL_FINAL).def,$(ECO3_REHEARSAL_MAPPING))

.PHONY: eco3-layout eco3-check-metal eco3-picture eco3-rehearsal eco3-rehearsal-check-metal

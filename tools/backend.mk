# BACKEND
BACKEND_DIR ?= $(BUILD)/backend
BACKEND_RESULTS = $(BACKEND_DIR)/results
BACKEND_REPORTS = $(BACKEND_DIR)/reports
BACKEND_LOGS = $(BACKEND_DIR)/logs
PLACED_DB ?= $(RESULTS)/3_place.odb

# ROUTER
BACKEND_CPUS ?= 0-7
BACKEND_THREADS = 8
BACKEND_ROUTER = nice -n 10 taskset -c $(BACKEND_CPUS) laypnr -threads $(BACKEND_THREADS) -no_init -no_splash -exit
BACKEND_VIEWER = QT_QPA_PLATFORM=offscreen nice -n 10 taskset -c $(BACKEND_CPUS) openroad -gui \
  -threads $(BACKEND_THREADS) -no_init -no_splash -exit
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

# The router's own options
# The layout scripts keep to OpenROAD's commands and take these through the
# flow's variables: the tree builder's slew and skew bounds, the hold
# repair's options, and any options of the global and detailed routers.
export CTS_ARGS ?= -max_slew 40 -max_skew 40
export GLOBAL_ROUTE_ARGS ?=
# Hold repair pads only the ends that miss its margin; by default it also
# pads ends that meet the margin narrowly, which took a thousand buffers in
# the ECO for three ends that missed.
export HOLD_REPAIR_ARGS ?= -hold_missed_only
export DETAILED_ROUTE_ARGS ?=

# The REVISION bit nets of releases 1.5 and 1.7 are routed before all others, on the layers of their guides.
W256_ROUTE_ARGS = -first_nets {$(foreach bit,0 1 2 3,w256_revision_$(bit))}
AREA_ROUTE_ARGS = -first_nets {$(foreach bit,0 1 2 3,area_revision_$(bit))}

# Parasitics for the ECO, as CORNER:FILE: the router's extraction of the routed
# database, or sign-off's with ECO_PARASITICS=signoff once it has run on this layout.
ECO_PARASITICS ?= flow
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/eag/parasitics
ifeq ($(ECO_PARASITICS),signoff)
export ECO_SPEF = SS:$(SIGNOFF_PARASITICS)/SS.spef FF:$(SIGNOFF_PARASITICS)/FF.spef
else
export ECO_SPEF = SS:$(BACKEND_RESULTS)/5_route.spef FF:$(BACKEND_RESULTS)/5_route.spef
endif

# GDS
export GDS_ALLOW_EMPTY ?= fakeram_256x128

BACKEND_INPUTS = $(FLOW)/setup.tcl $(SDC_FILE) $(wildcard constraints/*.sdc)

# STAGES
define backend_stage
	@mkdir -p $(BACKEND_RESULTS) $(BACKEND_REPORTS) $(BACKEND_LOGS)
	START_DB=$(1) OUTPUT_DB=$@ REPORTS_DIR=$(BACKEND_REPORTS) \
	  $(BACKEND_ROUTER) -log $(BACKEND_LOGS)/$(basename $(@F)).log $(FLOW)/$(2)
endef

# Each stage is remade when the content of its inputs or settings changes, not their dates.
BACKEND_STAMPS = $(BACKEND_DIR)/stamps

# A layout's own tree and ECO steps (files) and tree settings (NAME=value, exported by its inner make)
CTS_STEPS ?=
CTS_SETTINGS ?=
ECO_STEPS ?=

$(BACKEND_STAMPS)/cts: $(PLACED_DB) $(FLOW)/cts.tcl $(CTS_STEPS) $(BACKEND_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(CTS_ARGS) $(HOLD_REPAIR_ARGS)$(if $(HOTSPOT_MEANS), $(HOTSPOT_MEANS))$(if $(CTS_SETTINGS), $(CTS_SETTINGS)))

$(BACKEND_RESULTS)/4_cts.odb: $(BACKEND_STAMPS)/cts
	$(call backend_stage,$(PLACED_DB),cts.tcl)

$(BACKEND_STAMPS)/route: $(BACKEND_RESULTS)/4_cts.odb $(FLOW)/route.tcl $(BACKEND_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(GLOBAL_ROUTE_ARGS) $(DETAILED_ROUTE_ARGS)$(if $(ROUTE_UPPER_ADJUSTMENT), $(ROUTE_UPPER_ADJUSTMENT)))

$(BACKEND_RESULTS)/5_route.odb: $(BACKEND_STAMPS)/route
	$(call backend_stage,$(BACKEND_RESULTS)/4_cts.odb,route.tcl)

$(BACKEND_RESULTS)/5_route.spef: $(BACKEND_RESULTS)/5_route.odb ;

$(BACKEND_STAMPS)/eco: $(BACKEND_RESULTS)/5_route.odb $(foreach spef,$(ECO_SPEF),$(lastword $(subst :, ,$(spef)))) \
  $(FLOW)/eco.tcl $(ECO_STEPS) $(BACKEND_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(ECO_SPEF) $(HOLD_REPAIR_ARGS)$(if $(ECO_KEEP_VT_WIRES), $(ECO_KEEP_VT_WIRES))$(if $(LP_RECOVER_MARGIN), LP_RECOVER_MARGIN=$(LP_RECOVER_MARGIN)))

$(BACKEND_RESULTS)/6_eco.odb: $(BACKEND_STAMPS)/eco
	$(call backend_stage,$(BACKEND_RESULTS)/5_route.odb,eco.tcl)

$(BACKEND_STAMPS)/finish: $(BACKEND_RESULTS)/6_eco.odb $(FLOW)/finish.tcl $(BACKEND_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(BACKEND_RESULTS)/7_final.odb: $(BACKEND_STAMPS)/finish
	$(call backend_stage,$(BACKEND_RESULTS)/6_eco.odb,finish.tcl)

$(BACKEND_RESULTS)/%.def: $(BACKEND_RESULTS)/%.odb ;

$(BACKEND_STAMPS)/gds: $(BACKEND_RESULTS)/7_final.def scripts/merge_gds.py FORCE
	$(call stamp,$(filter-out FORCE,$^),$(GDS_ALLOW_EMPTY))

$(BACKEND_RESULTS)/7_final.gds: $(BACKEND_STAMPS)/gds
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(BACKEND_RESULTS)/7_final.def --platform $(PLATFORM_DIR) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --output $@ > $(BACKEND_LOGS)/7_final_gds.log 2>&1 || (tail -20 $(BACKEND_LOGS)/7_final_gds.log; exit 1)

# PICTURES AND SOURCES
$(BACKEND_REPORTS)/%.png: $(BACKEND_RESULTS)/%.def scripts/layout_picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ $(BACKEND_VIEWER) scripts/layout_picture.tcl

power-sources: $(BACKEND_RESULTS)/7_final.def
	$(PYTHON) scripts/power_sources.py --def $<

cts: $(BACKEND_RESULTS)/4_cts.odb
route: $(BACKEND_RESULTS)/5_route.odb
eco: $(BACKEND_RESULTS)/6_eco.odb
finish: $(BACKEND_RESULTS)/7_final.odb
gds: $(BACKEND_RESULTS)/7_final.gds
backend: gds $(BACKEND_REPORTS)/7_final.png

clean-backend:
	rm -rf $(BACKEND_DIR)

.PHONY: cts route eco finish gds backend power-sources clean-backend

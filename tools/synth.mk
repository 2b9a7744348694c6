BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DESIGN_JSON ?= design.json

# SOURCES
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_INCLUDES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))')

# LIBRARIES
# Slow corner of the three Vt flavors; the SRAM's view goes last, since the first file sets the units.
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))
SYNTH_SRAM ?= fakeram_256x128
SRAM_LIB = $(LIB_DIR)/$(SYNTH_SRAM).lib

# SYNTHESIS
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/eag.v
SYNTH_THREADS ?= 8
GATESYN = nice -n 10 gatesyn

# The netlist is remade when the content of its inputs changes, not their dates.
# A grade's constraints stand in a folder of their own and read the shared parts one level up, so its
# synthesis names the constraints folder as the design folder, below which the SDC may read.
SYNTH_SDC ?=
SYNTH_SDC_FILES ?= $(wildcard constraints/*.sdc)
SYNTH_ENV = $(if $(SYNTH_SDC),SYNTH_SDC=$(SYNTH_SDC) DESIGN_DIR=$(CURDIR)/constraints) SYNTH_SRAM=$(SYNTH_SRAM) \
  SYNTH_DONT_TOUCH='$(SYNTH_DONT_TOUCH)'
# The derivative's macro and kept cells join the settings only when named, so that other stamps stay as they are.
SYNTH_DONT_TOUCH ?=
SYNTH_SETTINGS = $(SYNTH_THREADS) $(PLATFORM_DIR)$(if $(filter-out fakeram_256x128,$(SYNTH_SRAM)), $(SYNTH_SRAM))$(if $(SYNTH_DONT_TOUCH), $(SYNTH_DONT_TOUCH))

$(SYNTH_DIR)/inputs.stamp: tools/synth.tcl $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SDC_FILES) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_INCLUDES="$(RTL_INCLUDES)" PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH_ENV) \
	  $(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -h "FLOW-04[0-6]\|PROOF-001" $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)
	python3 scripts/slvt_share.py $(SYNTH_NETLIST)

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder, so it runs in the real folder
# with its inputs one level below. The scan outputs leave both designs, and scan_en is held at 0.
EQ_DIR ?= $(BUILD)/equivalence
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_THREADS ?= 8
EQ_WALL_S ?= 3600

equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top eag --threads $(EQ_THREADS) $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIB)) \
	  $(addprefix -I ,$(RTL_INCLUDES)) --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings \
	  -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
	$(PYTHON) scripts/strip_port.py --top eag --port scan_out $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e "s|@LIBERTY_FILES@|$(foreach lib,$(CELL_LIBS) $(SRAM_LIB),'$(lib)',)|" -e "s|,\]|]|" \
	  -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@WALL_S@|$(EQ_WALL_S)|" tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && nice -n 10 eqcheck --config job.yaml > run.txt 2>&1; \
	  status=$$?; tail -3 run.txt; exit $$status

# RELEASE 1.1 PATCH LOGIC
# The logic that the ECO adds, synthesized alone; scripts/eco_patch.py turns it into the netlist patch.
ECO_PATCH_DIR = $(BUILD)/eco1/patch
ECO_PATCH_LOGIC = $(ECO_PATCH_DIR)/patch_logic.v

$(ECO_PATCH_DIR)/inputs.stamp: tools/synth_patch.tcl eco/patch_logic.v eco/patch_logic.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^),$(PLATFORM_DIR))

$(ECO_PATCH_LOGIC): $(ECO_PATCH_DIR)/inputs.stamp
	@mkdir -p $(ECO_PATCH_DIR)
	SYNTH_THREADS=4 PLATFORM_DIR=$(PLATFORM_DIR) $(GATESYN) tools/synth_patch.tcl $(ECO_PATCH_DIR) eco/patch_logic.v \
	  eco/patch_logic.sdc > $(ECO_PATCH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_PATCH_DIR)/synth.log; exit 1)

# RELEASE 1.4 PATCH LOGIC
ECO2_PATCH_DIR = $(BUILD)/eco2/patch
ECO2_PATCH_LOGIC = $(ECO2_PATCH_DIR)/patch_logic.v

$(ECO2_PATCH_DIR)/inputs.stamp: tools/synth_patch.tcl eco2/patch_logic.v eco2/patch_logic.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^),$(PLATFORM_DIR))

$(ECO2_PATCH_LOGIC): $(ECO2_PATCH_DIR)/inputs.stamp
	@mkdir -p $(ECO2_PATCH_DIR)
	PATCH_TOP=eag_eco2_logic SYNTH_THREADS=4 PLATFORM_DIR=$(PLATFORM_DIR) $(GATESYN) tools/synth_patch.tcl \
	  $(ECO2_PATCH_DIR) eco2/patch_logic.v eco2/patch_logic.sdc > $(ECO2_PATCH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(ECO2_PATCH_DIR)/synth.log; exit 1)

.PHONY: synth equivalence

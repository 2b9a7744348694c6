# SIMULATOR
# Four-state runs, from X. Cells run without their specify blocks.
SIM_CPUS ?= 8-11
SIM_THREADS = 4
SIM = nice -n 10 taskset -c $(SIM_CPUS) poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1
SIM_GATES = $(SIM) -nospecify

# CELL MODELS
# The kit's models are read in place. The project's models, the corrected SRAM among them, come after
# them and replace the kit's modules of the same name.
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(CELL_MODEL_DIR)/empty.v
PROJECT_MODELS = $(sort $(wildcard tb/models/*.v)) $(GATE_MODELS)

# The kit's models of the larger clock gates take their inputs through wires that only their timing checks
# drive, so without specify blocks they stay unknown. A layout that upsizes clock gates (release 1.3) gets
# the project's clock gate model under each larger cell's name, written here from the ICGx2 model.
GATE_MODEL_DIR = $(BUILD)/models
GATE_MODELS = $(foreach size,3 4,$(GATE_MODEL_DIR)/ICGx$(size)_ASAP7_75t_R.v)

$(GATE_MODEL_DIR)/ICGx%_ASAP7_75t_R.v: tb/models/ICGx2_ASAP7_75t_R.v
	@mkdir -p $(@D)
	sed 's/\<ICGx2_ASAP7_75t_R\>/ICGx$*_ASAP7_75t_R/' $< > $@
	@grep -q '^module ICGx$*_ASAP7_75t_R' $@

# NETLIST
# Written from the final database once there is one, else from the placed one. The ECO's netlist is written
# from its own final database by the same rules, into its own folder.
SIM_DIR ?= $(BUILD)/scan
SIM_DB ?= $(firstword $(wildcard $(BUILD)/backend/results/7_final.odb) $(RESULTS)/3_place.odb)
SIM_NETLIST = $(SIM_DIR)/eag.v
SIM_NETLIST_RVT = $(SIM_DIR)/eag_rvt.v
NETLIST_WRITER = nice -n 10 taskset -c $(SIM_CPUS) laypnr -threads $(SIM_THREADS) -no_init -no_splash -exit

ECO_SIM_DIR = $(BUILD)/scan-eco1
ECO_SIM_DB = $(BUILD)/eco1/results/eco1_final.odb
GRADE_SIM_DIR = $(BUILD)/scan-grade
GRADE_SIM_DB = $(BUILD)/grade/backend/results/7_final.odb
LP_SIM_DIR = $(BUILD)/scan-lp
LP_SIM_DB = $(BUILD)/lp/backend/results/7_final.odb
ECO2_SIM_DIR = $(BUILD)/scan-eco2
ECO2_SIM_DB = $(BUILD)/eco2/results/eco2_final.odb

$(SIM_NETLIST): $(SIM_DB)
$(ECO_SIM_DIR)/eag.v: $(ECO_SIM_DB)
$(GRADE_SIM_DIR)/eag.v: $(GRADE_SIM_DB)
$(LP_SIM_DIR)/eag.v: $(LP_SIM_DB)
$(ECO2_SIM_DIR)/eag.v: $(ECO2_SIM_DB)
$(SIM_NETLIST) $(ECO_SIM_DIR)/eag.v $(GRADE_SIM_DIR)/eag.v $(LP_SIM_DIR)/eag.v $(ECO2_SIM_DIR)/eag.v:
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) > $(@D)/write_netlist.tcl
	$(NETLIST_WRITER) -log $(@D)/write_netlist.log $(@D)/write_netlist.tcl > /dev/null

# The kit has models of its RVT cells alone, and the LVT and SLVT cells have the same functions.
$(SIM_NETLIST_RVT) $(ECO_SIM_DIR)/eag_rvt.v $(GRADE_SIM_DIR)/eag_rvt.v $(LP_SIM_DIR)/eag_rvt.v \
  $(ECO2_SIM_DIR)/eag_rvt.v: %/eag_rvt.v: %/eag.v
	sed -E 's/(_ASAP7_75t)_(L|SL)\>/\1_R/g' $< > $@

# RUNS
# Each run works in the folder of the netlist that it reads. The ECO's four-state run reads the patched RTL
# that its design description names.
scan-shift: $(SIM_NETLIST_RVT) $(GATE_MODELS)
eco-scan-shift: $(ECO_SIM_DIR)/eag_rvt.v $(GATE_MODELS)
grade-scan-shift: $(GRADE_SIM_DIR)/eag_rvt.v $(GATE_MODELS)
lp-scan-shift: $(LP_SIM_DIR)/eag_rvt.v $(GATE_MODELS)
eco2-scan-shift: $(ECO2_SIM_DIR)/eag_rvt.v $(GATE_MODELS)
scan-shift eco-scan-shift grade-scan-shift lp-scan-shift eco2-scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $< --cells $(CELL_MODELS) --models $(PROJECT_MODELS) \
	  --bench tests/scan_shift_tb.sv --chains $(SCAN_CHAINS) --work $(<D)/scan_shift --sim '$(SIM_GATES)'

xcheck: $(SIM_NETLIST_RVT) $(GATE_MODELS)
eco-xcheck: $(ECO_SIM_DIR)/eag_rvt.v eco-sources $(GATE_MODELS)
eco-xcheck: private DESIGN_JSON = $(ECO_DESIGN_JSON)
grade-xcheck: $(GRADE_SIM_DIR)/eag_rvt.v eco-sources $(GATE_MODELS)
grade-xcheck: private DESIGN_JSON = $(GRADE_DESIGN_JSON)
lp-xcheck: $(LP_SIM_DIR)/eag_rvt.v eco-sources $(GATE_MODELS)
lp-xcheck: private DESIGN_JSON = $(ECO_DESIGN_JSON)
eco2-xcheck: $(ECO2_SIM_DIR)/eag_rvt.v eco2-sources $(GATE_MODELS)
eco2-xcheck: private DESIGN_JSON = $(ECO2_DESIGN_JSON)
xcheck eco-xcheck grade-xcheck lp-xcheck eco2-xcheck:
	scripts/xcheck.sh --work $(<D)/xcheck --sim '$(SIM)' --sim-gates '$(SIM_GATES)' \
	  --rtl '$(RTL_FILES)' --netlist $< --cells '$(CELL_MODELS)' --models '$(PROJECT_MODELS)'

.PHONY: scan-shift xcheck eco-scan-shift eco-xcheck grade-scan-shift grade-xcheck lp-scan-shift lp-xcheck \
  eco2-scan-shift eco2-xcheck

# RELEASE 1.5
# The four-macro derivative's netlist, from its own final database. Its macro is the 256x256, so the project's
# model of that macro takes the place of the 256x128 one, and its chains are held to the derivative's bound.
W256_SIM_DIR = $(BUILD)/scan-w256
W256_SIM_DB = $(BUILD)/w256/backend/results/7_final.odb
W256_PROJECT_MODELS = $(filter-out tb/models/fakeram_256x128.v,$(sort $(wildcard tb/models/*.v))) \
  w256/models/fakeram7_256x256.v $(GATE_MODELS)

# The derivative's RTL places the REVISION tie cells itself, so its four-state run reads the kit's models of
# them beside the RTL.
W256_RTL_CELLS = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_SIMPLE_RVT_*.v)

$(W256_SIM_DIR)/eag.v: $(W256_SIM_DB)
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) > $(@D)/write_netlist.tcl
	$(NETLIST_WRITER) -log $(@D)/write_netlist.log $(@D)/write_netlist.tcl > /dev/null

$(W256_SIM_DIR)/eag_rvt.v: $(W256_SIM_DIR)/eag.v
	sed -E 's/(_ASAP7_75t)_(L|SL)\>/\1_R/g' $< > $@

w256-scan-shift: $(W256_SIM_DIR)/eag_rvt.v $(GATE_MODELS)
	$(PYTHON) scripts/scan_shift.py --netlist $< --cells $(CELL_MODELS) --models $(W256_PROJECT_MODELS) \
	  --bench tests/scan_shift_tb.sv --chains $(SCAN_CHAINS) --chain-max $(W256_CHAIN_MAX) \
	  --work $(<D)/scan_shift --sim '$(SIM_GATES)'

w256-xcheck: $(W256_SIM_DIR)/eag_rvt.v w256-sources $(GATE_MODELS)
w256-xcheck: private DESIGN_JSON = $(W256_DESIGN_JSON)
w256-xcheck:
	scripts/xcheck.sh --work $(<D)/xcheck --sim '$(SIM)' --sim-gates '$(SIM_GATES)' \
	  --rtl '$(RTL_FILES) $(W256_RTL_CELLS)' --netlist $< --cells '$(CELL_MODELS)' --models '$(W256_PROJECT_MODELS)'

.PHONY: w256-scan-shift w256-xcheck

# RELEASE 1.6
# The metal-only ECO's netlist, from its own final database, with release 1.4's cells and chains.
ECO3_SIM_DIR = $(BUILD)/scan-eco3
ECO3_SIM_DB = $(BUILD)/eco3/results/eco3_final.odb

$(ECO3_SIM_DIR)/eag.v: $(ECO3_SIM_DB)
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) > $(@D)/write_netlist.tcl
	$(NETLIST_WRITER) -log $(@D)/write_netlist.log $(@D)/write_netlist.tcl > /dev/null

$(ECO3_SIM_DIR)/eag_rvt.v: $(ECO3_SIM_DIR)/eag.v
	sed -E 's/(_ASAP7_75t)_(L|SL)\>/\1_R/g' $< > $@

eco3-scan-shift: $(ECO3_SIM_DIR)/eag_rvt.v $(GATE_MODELS)
	$(PYTHON) scripts/scan_shift.py --netlist $< --cells $(CELL_MODELS) --models $(PROJECT_MODELS) \
	  --bench tests/scan_shift_tb.sv --chains $(SCAN_CHAINS) --work $(<D)/scan_shift --sim '$(SIM_GATES)'

eco3-xcheck: $(ECO3_SIM_DIR)/eag_rvt.v eco3-sources $(GATE_MODELS)
eco3-xcheck: private DESIGN_JSON = $(ECO3_DESIGN_JSON)
eco3-xcheck:
	scripts/xcheck.sh --work $(<D)/xcheck --sim '$(SIM)' --sim-gates '$(SIM_GATES)' \
	  --rtl '$(RTL_FILES)' --netlist $< --cells '$(CELL_MODELS)' --models '$(PROJECT_MODELS)'

.PHONY: eco3-scan-shift eco3-xcheck

# RELEASE 1.7
# The smaller outline's netlist, from its own final database, with release 1.6's cells and its own chains,
# held to release 1.1's longest chain. Its RTL places the REVISION tie cells, so its four-state run reads the
# kit's models of them beside the RTL, as the derivative's does.
AREA_SIM_DIR = $(BUILD)/scan-area
AREA_SIM_DB = $(BUILD)/area/backend/results/7_final.odb

$(AREA_SIM_DIR)/eag.v: $(AREA_SIM_DB)
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) > $(@D)/write_netlist.tcl
	$(NETLIST_WRITER) -log $(@D)/write_netlist.log $(@D)/write_netlist.tcl > /dev/null

$(AREA_SIM_DIR)/eag_rvt.v: $(AREA_SIM_DIR)/eag.v
	sed -E 's/(_ASAP7_75t)_(L|SL)\>/\1_R/g' $< > $@

area-scan-shift: $(AREA_SIM_DIR)/eag_rvt.v $(GATE_MODELS)
	$(PYTHON) scripts/scan_shift.py --netlist $< --cells $(CELL_MODELS) --models $(PROJECT_MODELS) \
	  --bench tests/scan_shift_tb.sv --chains $(SCAN_CHAINS) --chain-max $(AREA_CHAIN_MAX) \
	  --work $(<D)/scan_shift --sim '$(SIM_GATES)'

area-xcheck: $(AREA_SIM_DIR)/eag_rvt.v area-sources $(GATE_MODELS)
area-xcheck: private DESIGN_JSON = $(AREA_DESIGN_JSON)
area-xcheck:
	scripts/xcheck.sh --work $(<D)/xcheck --sim '$(SIM)' --sim-gates '$(SIM_GATES)' \
	  --rtl '$(RTL_FILES) $(W256_RTL_CELLS)' --netlist $< --cells '$(CELL_MODELS)' --models '$(PROJECT_MODELS)'

.PHONY: area-scan-shift area-xcheck

# RELEASE 1.6 CHECKS
ECO3_RESULTS = $(ECO3_DIR)/results
ECO3_REPORTS = $(ECO3_DIR)/reports
ECO3_HOLD_BUFFERS_MAX = 1176

# Release 1.4's figures (run eco2-1) that the metal change keeps: the cells' leakage at SS within 1 uW of its
# 0.2876 mW, and the ingress input setup and hold and the ingress_ready setup within 1 ps of theirs.
ECO3_LEAKAGE_MAX = 0.289
ECO3_PORT_REFERENCE = --reference 46.3 13.1 56.4 --within 1

# The checks take the final files as built, so that make judges no layout stage on their account.
ECO3_AS_BUILT = $(foreach kind,odb def v gds spef,-o $(ECO3_FINAL).$(kind))

# EQUIVALENCE
# The patched netlist is proved against release 1.6's RTL before its nets are routed, and the final netlist
# after. The inner make takes each netlist as built.
eco3-equivalence-patched: $(ECO3_RESULTS)/1_patch.v eco3-synth
	$(MAKE) --no-print-directory -o $< equivalence EQ_NETLIST=$< EQ_DIR=$(BUILD)/equivalence-eco3-patched \
	  DESIGN_JSON=$(ECO3_DESIGN_JSON) SYNTH_DIR=$(ECO3_SYNTH_DIR)

eco3-equivalence: $(ECO3_FINAL).v eco3-synth
	$(MAKE) --no-print-directory -o $< equivalence EQ_NETLIST=$< EQ_DIR=$(BUILD)/equivalence-eco3 \
	  DESIGN_JSON=$(ECO3_DESIGN_JSON) SYNTH_DIR=$(ECO3_SYNTH_DIR)

# The route stage waits for the proof, so that a wrong cut is found before any metal is drawn.
$(ECO3_DIR)/patched.proved: $(ECO3_RESULTS)/1_patch.v
	rm -f $@
	$(MAKE) --no-print-directory -o $< eco3-equivalence-patched
	touch $@

$(ECO3_DIR)/stamps/route: $(ECO3_DIR)/patched.proved

.PHONY: eco3-equivalence-patched eco3-equivalence

# REVISION TIE PAIRS
# Bit 1 now sits on its TIELO and bit 2 on its TIEHI, so the pairs give 4 and each flipped bit keeps its free
# access for the next change.
eco3-check-ties: $(ECO3_FINAL).def
	$(PYTHON) scripts/check_tie_pairs.py --def $< --lef-dir $(PLATFORM_DIR)/lef --revision $(ECO3_REVISION)

# FLOORPLAN AND SCAN
eco3-check-floorplan: $(ECO3_FINAL).def
	$(PYTHON) scripts/check_floorplan.py --def $< --netlist $(ECO3_SYNTH) --lef-dir $(PLATFORM_DIR)/lef \
	  --utilization $(CORE_UTILIZATION) --utilization-max $(GRADE_UTILIZATION_MAX) --aspect $(DIE_ASPECT_RATIO) \
	  --channel $(MACRO_CHANNEL) --halo $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y) \
	  --layers $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) --chains $(SCAN_CHAINS)

.PHONY: eco3-check-ties eco3-check-floorplan

# NEW PATHS
# The paths through the wired spares, from command_valid's register to the mask registers and to the memory
# test's clock gate, keep 100 ps of setup at SS and 10 ps of hold at FF in the functional and BIST modes.
ECO3_NEW_PATH_PINS = spare_6_nor/Y spare_8_nor/Y spare_8_nand/Y spare_8_inv_0/Y spare_6_ao22/Y spare_8_ao22/Y
ECO3_NEW_PATHS_SPEF ?= $(ECO3_FINAL).spef

eco3-new-paths: $(ECO3_FINAL).odb
	@mkdir -p $(ECO3_REPORTS)
	@for mode in func bist; do \
	  START_DB=$< SDC_FILE=constraints/$$mode.sdc NEW_PATHS_MODE=$$mode NEW_PATHS_SPEF=$(ECO3_NEW_PATHS_SPEF) \
	  NEW_PATHS_PINS="$(ECO3_NEW_PATH_PINS)" NEW_PATHS_SETUP_MIN=100 NEW_PATHS_HOLD_MIN=10 \
	    $(BACKEND_ROUTER) -log $(ECO3_REPORTS)/new_paths_$$mode.log $(FLOW)/eco3_new_paths.tcl > /dev/null; \
	  code=$$?; \
	  grep '^new paths: ' $(ECO3_REPORTS)/new_paths_$$mode.log; \
	  if [ $$code -ne 0 ] || ! grep -q '^new paths: PASS every' $(ECO3_REPORTS)/new_paths_$$mode.log; then \
	    echo "eco3-new-paths: FAIL in $$mode (exit $$code)"; exit 1; \
	  fi; \
	done

.PHONY: eco3-new-paths

# POWER BY CLASS
eco3-power: $(ECO3_FINAL).def
	$(MAKE) --no-print-directory lp-power LP_POWER_CONFIG=$(ECO3_SIGNOFF_CONFIG) LP_POWER_DEF=$< LP_POWER_NAME=eco3 \
	  LP_POWER_LEAKAGE_MAX=$(ECO3_LEAKAGE_MAX)

.PHONY: eco3-power

# CHECKS WHILE WORKING
eco3-checks: eco3-layout eco3-synth
	$(MAKE) $(ECO3_SIM_DIR)/eag_rvt.v
	$(MAKE) $(ECO3_AS_BUILT) -o $(ECO3_SIM_DIR)/eag_rvt.v eco3-scan-shift eco3-xcheck eco3-check-floorplan \
	  eco3-check-ties eco3-check-metal eco3-new-paths
	$(PYTHON) scripts/slvt_share.py $(ECO3_FINAL).def
	$(PYTHON) scripts/hold_classes.py --def $(ECO3_FINAL).def --max $(ECO3_HOLD_BUFFERS_MAX) \
	  --scan-max $(LP_SCAN_HOLD_BUFFERS_MAX)
	$(MAKE) $(ECO3_AS_BUILT) eco3-equivalence

.PHONY: eco3-checks

# SIGN-OFF
# Release 1.6: the metal change on the release 1.4 database, its power by class, its sign-off, the checks on its
# netlist with release 1.4's bounds (its 1,176 hold buffers, the scan class at most 593), the new paths, its
# equivalence with the changed RTL before and after routing, and its hand-off views.
signoff-eco3: eco3-layout eco3-synth
	$(MAKE) $(ECO3_SIM_DIR)/eag_rvt.v
	$(MAKE) $(ECO3_AS_BUILT) eco3-power
	signoff run $(ECO3_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
	$(MAKE) $(ECO3_AS_BUILT) -o $(ECO3_SIM_DIR)/eag_rvt.v eco3-scan-shift eco3-xcheck eco3-check-floorplan \
	  eco3-check-ties eco3-check-metal eco3-new-paths
	$(PYTHON) scripts/slvt_share.py $(ECO3_FINAL).def
	$(PYTHON) scripts/ir_worst.py $(SIGNOFF_DIR)/eag-eco3/ir
	$(PYTHON) scripts/port_slack.py $(SIGNOFF_DIR)/eag-eco3 $(ECO3_PORT_REFERENCE)
	$(PYTHON) scripts/hold_classes.py --def $(ECO3_FINAL).def --max $(ECO3_HOLD_BUFFERS_MAX) \
	  --scan-max $(LP_SCAN_HOLD_BUFFERS_MAX)
	$(MAKE) $(ECO3_AS_BUILT) eco3-equivalence-patched eco3-equivalence
	$(MAKE) handoff-eco3

.PHONY: signoff-eco3

# RELEASE 1.4 CHECKS
METAL_SIGNOFF_CONFIG = signoff/eag-metal.toml
ECO2_HOLD_BUFFERS_MAX = 1200

# Release 1.3's figures (run lp-1) that the ECO keeps: the cells' leakage at SS within 2 uW of its 0.287 mW, and
# the ingress input setup and hold and the ingress_ready setup within 2 ps of theirs.
ECO2_LEAKAGE_MAX = 0.289
ECO2_PORT_REFERENCE = --reference 46.3 13.1 56.4 --within 2

# The checks take the final files as built, so that make judges no layout stage on their account. The scan
# netlist is made without these, because make would then keep a netlist written from an earlier layout.
ECO2_AS_BUILT = $(foreach kind,odb def v gds,-o $(ECO2_FINAL).$(kind))
METAL_AS_BUILT = $(foreach kind,odb def v gds,-o $(METAL_FINAL).$(kind))

# FLOORPLAN AND SCAN CHECK
# Release 1.3's outline, bounds and chains. A spare scan flop on no chain passes only with SE and SI on a tie
# cell, as in release 1.1.
eco2-check-floorplan: $(ECO2_FINAL).def
	$(PYTHON) scripts/check_floorplan.py --def $< --netlist $(ECO2_SYNTH) --lef-dir $(PLATFORM_DIR)/lef \
	  --utilization $(CORE_UTILIZATION) --utilization-max $(GRADE_UTILIZATION_MAX) --aspect $(DIE_ASPECT_RATIO) \
	  --channel $(MACRO_CHANNEL) --halo $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y) \
	  --layers $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) --chains $(SCAN_CHAINS)

.PHONY: eco2-check-floorplan

# EQUIVALENCE
# Each final netlist against the synthesis of its own RTL, REVISION 2 for the release and 3 for the rehearsal.
# The inner make takes the netlist as built.
eco2-equivalence: $(ECO2_FINAL).v eco2-synth
	$(MAKE) --no-print-directory -o $< equivalence EQ_NETLIST=$< EQ_DIR=$(BUILD)/equivalence-eco2 \
	  DESIGN_JSON=$(ECO2_DESIGN_JSON) SYNTH_DIR=$(ECO2_SYNTH_DIR)

metal-equivalence: $(METAL_FINAL).v metal-synth
	$(MAKE) --no-print-directory -o $< equivalence EQ_NETLIST=$< EQ_DIR=$(BUILD)/equivalence-metal \
	  DESIGN_JSON=$(METAL_DESIGN_JSON) SYNTH_DIR=$(METAL_SYNTH_DIR)

.PHONY: eco2-equivalence metal-equivalence

# POWER BY CLASS
eco2-power: $(ECO2_FINAL).def
	$(MAKE) --no-print-directory lp-power LP_POWER_CONFIG=$(ECO2_SIGNOFF_CONFIG) LP_POWER_DEF=$< LP_POWER_NAME=eco2 \
	  LP_POWER_LEAKAGE_MAX=$(ECO2_LEAKAGE_MAX)

.PHONY: eco2-power

# CHECKS WHILE WORKING
# The project's checks on the current layouts, without a sign-off run. The port-slack and IR checks read a
# sign-off run folder, so they are left to the sign-off targets.
eco2-checks: eco2-layout eco2-synth
	$(MAKE) $(ECO2_SIM_DIR)/eag_rvt.v
	$(MAKE) $(ECO2_AS_BUILT) -o $(ECO2_SIM_DIR)/eag_rvt.v eco2-scan-shift eco2-xcheck eco2-check-floorplan \
	  eco2-check-ties
	$(PYTHON) scripts/slvt_share.py $(ECO2_FINAL).def
	$(PYTHON) scripts/hold_classes.py --def $(ECO2_FINAL).def --max $(ECO2_HOLD_BUFFERS_MAX) \
	  --scan-max $(LP_SCAN_HOLD_BUFFERS_MAX)
	$(MAKE) $(ECO2_AS_BUILT) eco2-equivalence

metal-checks: metal-layout metal-synth
	$(MAKE) $(METAL_AS_BUILT) metal-check-ties metal-equivalence

.PHONY: eco2-checks metal-checks

# SIGN-OFF
# Release 1.4: the ECO on the release 1.3 database, its power by class, its sign-off, the checks on its netlist
# with release 1.3's bounds (ingress_ready at least 30 ps, the scan class at most 593 hold buffers) and at most
# 1,200 hold buffers in all, its equivalence with the changed RTL, its hand-off views, and then the rehearsal.
signoff-eco2: eco2-layout eco2-synth
	$(MAKE) $(ECO2_SIM_DIR)/eag_rvt.v
	$(MAKE) $(ECO2_AS_BUILT) eco2-power
	signoff run $(ECO2_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
	$(MAKE) $(ECO2_AS_BUILT) -o $(ECO2_SIM_DIR)/eag_rvt.v eco2-scan-shift eco2-xcheck eco2-check-floorplan \
	  eco2-check-ties
	$(PYTHON) scripts/slvt_share.py $(ECO2_FINAL).def
	$(PYTHON) scripts/ir_worst.py $(SIGNOFF_DIR)/eag-eco2/ir
	$(PYTHON) scripts/port_slack.py $(SIGNOFF_DIR)/eag-eco2 $(ECO2_PORT_REFERENCE)
	$(PYTHON) scripts/hold_classes.py --def $(ECO2_FINAL).def --max $(ECO2_HOLD_BUFFERS_MAX) \
	  --scan-max $(LP_SCAN_HOLD_BUFFERS_MAX)
	$(MAKE) $(ECO2_AS_BUILT) eco2-equivalence
	$(MAKE) handoff-eco2
	$(MAKE) signoff-metal

# The rehearsal: the metal-only flip of REVISION bit 0 on the release 1.4 database, its sign-off, its tie
# check and its equivalence with the RTL at REVISION 3. It is a test of the metal path and not a release, so
# it has no hand-off views.
signoff-metal: metal-layout metal-synth
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
	$(MAKE) $(METAL_AS_BUILT) metal-check-ties metal-equivalence

.PHONY: signoff-eco2 signoff-metal

# RELEASE 1.5 CHECKS
# The project's own checks on the four-macro derivative, with its macro row, tie pair names and bounds.
W256_CHAIN_MAX = 574
W256_HOLD_BUFFERS_MAX = 1900
W256_SCAN_HOLD_BUFFERS_MAX = 593
W256_READY_MIN = 0.030
W256_LEAKAGE_MAX = 0.30
W256_HOTSPOT_RECORD ?= runs/w256-repair-1.rst

# Sign-off's adjustment for each 256x256 macro, worked out from the derivative's own power run, as in
# signoff/eag-w256.toml. The power split stops if it is unset.
W256_MACRO_MW ?= 2.89

# The checks take the final files as built, so that make judges no layout stage on their account. The scan
# netlist is made without these, because make would then keep a netlist written from an earlier layout.
W256_AS_BUILT = $(foreach kind,odb def v gds,-o $(W256_FINAL).$(kind))

# FLOORPLAN AND SCAN CHECK
# Four 256x256 macros with their lower edge at 54.0 um, each pin edge facing the pin edge of its pair across a
# channel at least W256_CHANNEL wide. The rows are the derivative's own, so the check also fails on a row
# within a macro's halo or a channel without a row at every row position of the macro band. Each pin-access
# strip must hold no M4 power shape and no spare cell, and each spare cluster release 1.1's cells. The outline
# is release 1.4's, so the bound on utilization is the one of the layouts in a fixed outline. No chain may be
# longer than release 1.1's longest, 574 flops.
W256_MACRO_BOTTOM = 54.0

W256_FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --netlist $(W256_SYNTH) --lef-dir $(PLATFORM_DIR)/lef \
  --utilization $(CORE_UTILIZATION) --utilization-max $(GRADE_UTILIZATION_MAX) --aspect $(DIE_ASPECT_RATIO) \
  --channel $(W256_CHANNEL) --halo $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y) \
  --layers $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) --chains $(SCAN_CHAINS) --chain-max $(W256_CHAIN_MAX) \
  --macros 4 fakeram7_256x256 --macro-bottom $(W256_MACRO_BOTTOM) --rows --pin-strip $(W256_PIN_STRIP) --spare-set

w256-check-floorplan: $(W256_FINAL).def
	$(W256_FLOORPLAN_CHECK) --def $<

# The placed layout, in CI
w256-check-placed: $(W256_PLACED).def
	$(W256_FLOORPLAN_CHECK) --def $<

.PHONY: w256-check-floorplan w256-check-placed

# REVISION TIE PAIRS
# Release 1.4's rule on the derivative's pairs, at REVISION 9: each gate abuts its pair with the used cell
# outermost, so that the bit net's M2 crosses the open output. A later metal revision moves a bit to the inner
# cell, so its check leaves out --abut-gate. The placed layout is checked for places and connections only,
# since it has no wiring yet.
W256_TIE_CHECK = $(PYTHON) scripts/check_tie_pairs.py --lef-dir $(PLATFORM_DIR)/lef --prefix w256_ \
  --revision $(W256_REVISION) --abut-gate

w256-check-ties: $(W256_FINAL).def
	$(W256_TIE_CHECK) --def $<

w256-check-ties-placed: $(W256_PLACED).def
	$(W256_TIE_CHECK) --def $< --placed

.PHONY: w256-check-ties w256-check-ties-placed

# EQUIVALENCE
# The final netlist against the synthesis of the derivative's RTL, whose reference reads the 256x256 macro's
# Liberty. The inner make takes the netlist as built.
w256-equivalence: $(W256_FINAL).v w256-synth
	$(MAKE) --no-print-directory -o $< equivalence EQ_NETLIST=$< EQ_DIR=$(BUILD)/equivalence-w256 \
	  DESIGN_JSON=$(W256_DESIGN_JSON) SYNTH_DIR=$(W256_SYNTH_DIR) SYNTH_SRAM=fakeram7_256x256

.PHONY: w256-equivalence

# POWER BY CLASS
# Release 1.3's split on the derivative's power run, with its leakage bound at SS.
w256-power: $(W256_FINAL).def
	@test -n "$(W256_MACRO_MW)" || { echo "w256-power: FAIL W256_MACRO_MW, the macro adjustment, is not set"; exit 1; }
	$(MAKE) --no-print-directory lp-power LP_POWER_CONFIG=$(W256_SIGNOFF_CONFIG) LP_POWER_DEF=$< LP_POWER_NAME=w256 \
	  LP_POWER_MACRO_MW=$(W256_MACRO_MW) LP_POWER_LEAKAGE_MAX=$(W256_LEAKAGE_MAX)

.PHONY: w256-power

# HAND-OFF VIEWS
# The derivative's views, from its own sign-off run, in release 1.4's slot and constraints. The sessions that
# write them read the 256x256 macro's views.
HANDOFF_W256 = HANDOFF_RELEASE=1.8 HANDOFF_GOAL=handoff-w256 HANDOFF_DIR=$(BUILD)/handoff-w256 \
  HANDOFF_LAYOUT=$(W256_FINAL) SIGNOFF_RUN=$(SIGNOFF_DIR)/eag-w256 HOTSPOT_RECORD=$(W256_HOTSPOT_RECORD) \
  MACRO_MASTER=fakeram7_256x256

handoff-w256:
	$(MAKE) --no-print-directory -o $(W256_FINAL).gds handoff $(HANDOFF_W256)

.PHONY: handoff-w256

# CHECKS WHILE WORKING
# The project's checks on the current layout, without a sign-off run. The power, port-slack and IR checks read
# sign-off run folders, so they are left to the sign-off target.
w256-checks: w256-layout w256-synth
	$(MAKE) $(W256_SIM_DIR)/eag_rvt.v
	$(MAKE) $(W256_AS_BUILT) -o $(W256_SIM_DIR)/eag_rvt.v w256-scan-shift w256-xcheck w256-check-floorplan \
	  w256-check-ties w256-bumps-check
	$(PYTHON) scripts/slvt_share.py $(W256_FINAL).def
	$(PYTHON) scripts/hold_classes.py --def $(W256_FINAL).def --max $(W256_HOLD_BUFFERS_MAX) \
	  --scan-max $(W256_SCAN_HOLD_BUFFERS_MAX)
	$(MAKE) $(W256_AS_BUILT) w256-equivalence

.PHONY: w256-checks

# SIGN-OFF
# Release 1.5: the empty grid, the committed bump feed points against the layout that they come from, the
# derivative's scan netlist, its power by class, its sign-off, the checks on its netlist with release 1.3's
# bounds (ingress_ready at least 30 ps, at most 1,900 hold buffers with the scan class at most 593), its
# equivalence with its own RTL, the status-copy run and its hand-off views. Clock skew and slew are sign-off's
# goals.
signoff-w256: w256-layout w256-synth
	$(MAKE) w256-grid-check
	$(MAKE) $(W256_AS_BUILT) w256-bumps-check
	$(MAKE) $(W256_SIM_DIR)/eag_rvt.v
	$(MAKE) $(W256_AS_BUILT) w256-power
	signoff run $(W256_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
	$(MAKE) $(W256_AS_BUILT) -o $(W256_SIM_DIR)/eag_rvt.v w256-scan-shift w256-xcheck w256-check-floorplan \
	  w256-check-ties
	$(PYTHON) scripts/slvt_share.py $(W256_FINAL).def
	$(PYTHON) scripts/ir_worst.py $(SIGNOFF_DIR)/eag-w256/ir
	$(PYTHON) scripts/port_slack.py $(SIGNOFF_DIR)/eag-w256 --ready-min $(W256_READY_MIN)
	$(PYTHON) scripts/bus_power.py --tsv $(SIGNOFF_DIR)/eag-w256/power/instances.tsv --def $(W256_FINAL).def
	$(PYTHON) scripts/hold_classes.py --def $(W256_FINAL).def --max $(W256_HOLD_BUFFERS_MAX) \
	  --scan-max $(W256_SCAN_HOLD_BUFFERS_MAX)
	$(MAKE) $(W256_AS_BUILT) w256-equivalence
	$(MAKE) w256-status-copy
	$(MAKE) handoff-w256

.PHONY: signoff-w256

# STATUS COPY CROSSING
# Release 1.1's status-copy check on the derivative's RTL and bench, at its one clock period. Mutant 90 of the
# sign-off run (the status copy loading at other edges) survives the bench, which sees the same values at the
# ports only sooner, and fails here.
W256_CHECK_MODELS = $(filter-out %/fakeram_256x128.v,$(sort $(wildcard $(W256_SOURCE_DIR)/tb/models/*.v))) \
  w256/models/fakeram7_256x256.v $(W256_RTL_CELLS)

w256-status-copy: w256-sources
	$(MAKE) --no-print-directory eco-status-copy ECO_CHECK_DIR=build/w256/checks ECO_SOURCE_DIR=$(W256_SOURCE_DIR) \
	  ECO_DESIGN_JSON=$(W256_DESIGN_JSON) ECO_CHECK_MODELS="$(W256_CHECK_MODELS)" ECO_CHECK_PERIODS=1.111

.PHONY: w256-status-copy

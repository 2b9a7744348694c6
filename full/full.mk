# 900 MHZ EIGHT-MACRO PART IN THE OLD OUTLINE, LAID OUT ANEW
# Release 1.6's function with the early read at the bank slot, laid out anew in release 1.6's outline, pins and
# pin order by release 1.7's flow, whose rules run here in a build folder of their own with the settings below.
# Release 1.6 itself is an ECO chain written in the names of netlists synthesized before the early read, so it
# cannot carry it.

# SOURCES
# Release 1.6's patched sources with release 1.7's patches and one more patch on top: REVISION 6, the code kept
# for release 1.6's next fix, with bits 1 and 2 on their TIEHI, and the bench's REVISION at 6. The tie pairs keep
# release 1.7's names. The copy is patched in a scratch folder of its own.
FULL_DIR = $(BUILD)/full
FULL_SOURCE_DIR := build/full/src
FULL_SOURCE_STAMP := build/full/stamps/sources
FULL_REVISION := 6
FULL_SOURCE_INPUTS := $(AREA_SOURCE_INPUTS) full/rtl.patch full/bench.patch

ifndef FULL_INNER
$(FULL_SOURCE_STAMP): $(FULL_SOURCE_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),REVISION=$(FULL_REVISION))

$(FULL_SOURCE_DIR)/patched: $(FULL_SOURCE_STAMP) $(ECO3_SOURCE_DIR)/patched
	rm -rf $(FULL_SOURCE_DIR) $(FULL_SOURCE_DIR).new
	mkdir -p $(FULL_SOURCE_DIR).new
	cp -r $(ECO3_SOURCE_DIR)/rtl $(ECO3_SOURCE_DIR)/tb $(FULL_SOURCE_DIR).new/
	for patch in area/rtl.patch area/bench.patch full/rtl.patch full/bench.patch; do \
	  (cd $(FULL_SOURCE_DIR).new && $(ECO_PATCH) < $(CURDIR)/$$patch) || exit 1; done
	grep -q "^  localparam \[3:0\] REVISION = 4'd$(FULL_REVISION);" $(FULL_SOURCE_DIR).new/rtl/eag_apb.v \
	  || { echo "FAIL RTL REVISION is not $(FULL_REVISION)"; exit 1; }
	grep -q "^  localparam logic \[3:0\] REVISION = 4'd$(FULL_REVISION);" $(FULL_SOURCE_DIR).new/tb/eag_tb.sv \
	  || { echo "FAIL bench REVISION is not $(FULL_REVISION)"; exit 1; }
	mv $(FULL_SOURCE_DIR).new $(FULL_SOURCE_DIR)
	touch $@
endif

full-sources: $(FULL_SOURCE_DIR)/patched

.PHONY: full-sources

# FLOORPLAN
# full/floorplan.def is generated: scripts/def_floorplan.py --macros fakeram_256x128 on release 1.6's final DEF,
# build/eco3/results/eco3_final.def of the clean rebuild of release 1.7's commit 6d8318f (its sha256 is listed in
# run release-1.7). It holds release 1.6's outline, rows, tracks, macro places and every signal pin. Release
# 1.6's flow no longer runs at this commit, so the committed file stands in for its layout, and no rule here
# writes it again. The layout makes its rows anew over the same core, which gives release 1.6's rows back, and
# sign-off's frozen check reads the core from these rows.
FULL_HEIGHT = 139.05
FULL_FLOORPLAN_DEF = full/floorplan.def

# SETTINGS
# Release 1.7's settings for its lower die give way to release 1.3's, the old outline's full layout of the same
# function: no blockage at the channels' south mouths, the egress buffer at release 1.0's density of 0.35 in the
# east zone, and release 1.3's tree with its leaf clusters of at most 20 um. The leaves may also take the SLVT
# BUFx2 and BUFx3, as in release 1.7: with release 1.3's leaves alone the logic power on the power virus read
# 18.306 mW, over the 18.10 mW goal, and with the smaller leaves 17.824 mW. Release 1.7's 25 um clusters on top
# of that made the mean clk insertion at SS 197.6 ps, past release 1.6's 196.9 ps (run full-repair-1).
FULL_CTS_SETTINGS = $(subst CTS_LEAF_BUFFERS="$(LP_LEAF_BUFFERS)",CTS_LEAF_BUFFERS="$(AREA_LEAF_BUFFERS)",\
  $(LP_CTS_SETTINGS))
FULL_SETTINGS = FULL_INNER=1 AREA_DIR=$(FULL_DIR) AREA_SOURCE_DIR=$(FULL_SOURCE_DIR) AREA_SYNTH_DIR=$(FULL_DIR)/synth \
  AREA_DESIGN_JSON=full/design.json AREA_REVISION=$(FULL_REVISION) AREA_HEIGHT=$(FULL_HEIGHT) \
  AREA_FLOORPLAN_DEF=$(FULL_FLOORPLAN_DEF) AREA_SOUTH_MOUTH= AREA_EDGE_REGION_DENSITY=$(EDGE_REGION_DENSITY) \
  AREA_CTS_SETTINGS='$(FULL_CTS_SETTINGS)' \
  AREA_SIGNOFF_CONFIG=$(FULL_SIGNOFF_CONFIG) AREA_SIM_DIR=$(FULL_SIM_DIR) AREA_SIM_DB=$(FULL_FINAL).odb \
  AREA_CHECK_DIR=build/full/checks/status_copy
# Release 1.7's rules take this part's sources as made by the outer make, never remaking them by their own rule.
FULL_AREA = $(MAKE) --no-print-directory -o area-sources -o $(FULL_SOURCE_DIR)/patched $(FULL_SETTINGS)

FULL_SIGNOFF_CONFIG = signoff/eag-full.toml
FULL_RESULTS = $(FULL_DIR)/backend/results
FULL_FINAL = $(FULL_RESULTS)/7_final
FULL_PLACED = $(FULL_DIR)/layout/results/3_place
FULL_SIM_DIR = $(BUILD)/scan-full

# LAYOUT
full-synth: full-sources
	$(FULL_AREA) area-synth

full-place: full-synth
	$(FULL_AREA) area-place

full-cts: full-place
	$(FULL_AREA) area-cts

full-layout: full-place
	$(FULL_AREA) area-layout

full-picture: full-layout
	$(FULL_AREA) area-picture

full-early: full-place
	signoff run $(FULL_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FULL_PLACED).def --out $(SIGNOFF_DIR)/early-full

full-bench: full-sources
	signoff run $(FULL_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_DIR)/bench-full

.PHONY: full-synth full-place full-cts full-layout full-picture full-early full-bench

# The outer make reaches this layout's files through the inner make, and only there.
ifndef FULL_INNER
$(FULL_FINAL).def $(FULL_FINAL).odb $(FULL_FINAL).gds $(FULL_FINAL).v: | full-layout ;
$(FULL_PLACED).def $(FULL_PLACED).odb: | full-place ;
endif

# BUMP FEED POINTS
# Sign-off's power sources with the bump grid at its worst phase for this layout, x and y in um from the die's
# centre. The router's estimate over one repeat of the grid (make ir-estimate) put the worst VDD drop, 1.76%, at
# x 44.3 to 45.7 um and y 30 um, where VSS reads 1.50%; VSS is worst at x 94.3 to 95.7 um and y 30 um with 1.71%
# (run full-repair-1). The committed file is written from the final DEF and must come out the same.
FULL_BUMP_OFFSET = 45 30
FULL_BUMPS_CONFIG = signoff/bumps-full.toml

FULL_BUMPS_TITLE = Release 1.6's outline, the grid $(word 1,$(FULL_BUMP_OFFSET)) um east and $(word 2,$(FULL_BUMP_OFFSET)) um \
  north of the die's centre, the worst phase for this layout.

$(FULL_DIR)/feed-points.toml: $(FULL_FINAL).def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $< --offset-x $(word 1,$(FULL_BUMP_OFFSET)) \
	  --offset-y $(word 2,$(FULL_BUMP_OFFSET)) --toml --title "$(FULL_BUMPS_TITLE)" > $@

full-bumps-check: $(FULL_DIR)/feed-points.toml
	@cmp -s $< $(FULL_BUMPS_CONFIG) || { echo "full-bumps-check: FAIL $(FULL_BUMPS_CONFIG) differs from the feed" \
	  "points of $(FULL_FINAL).def"; exit 1; }
	@echo "full-bumps-check: PASS $(FULL_BUMPS_CONFIG) holds the feed points of $(FULL_FINAL).def"

.PHONY: full-bumps-check

# EQUIVALENCE AND POWER BY CLASS
# Release 1.7's rules, with folders of this part's own.

full-equivalence: $(FULL_FINAL).v full-synth
	$(MAKE) --no-print-directory -o $< equivalence EQ_NETLIST=$< EQ_DIR=$(BUILD)/equivalence-full \
	  DESIGN_JSON=full/design.json SYNTH_DIR=$(FULL_DIR)/synth

full-power: $(FULL_FINAL).def
	$(MAKE) --no-print-directory lp-power LP_POWER_CONFIG=$(FULL_SIGNOFF_CONFIG) LP_POWER_DEF=$< LP_POWER_NAME=full \
	  LP_POWER_MACRO_MW=$(AREA_MACRO_MW) LP_POWER_LEAKAGE_MAX=$(AREA_LEAKAGE_MAX)

.PHONY: full-equivalence full-power

# CHECKS
# Release 1.7's checks on this layout: scan shift, the four-state reset run, the floorplan with release 1.6's die
# and macro row, the tie pairs at REVISION 6 and the status copy. They take the built files as they are.
FULL_AS_BUILT = $(foreach kind,odb def v gds,-o $(FULL_FINAL).$(kind))
FULL_CHECK = $(FULL_AREA) $(FULL_AS_BUILT) -o $(FULL_PLACED).def -o $(FULL_PLACED).odb -o $(FULL_SIM_DIR)/eag_rvt.v

full-scan-shift full-xcheck full-check-floorplan full-check-placed full-check-ties full-check-ties-placed:
	$(FULL_CHECK) $(subst full-,area-,$@)

full-status-copy:
	$(FULL_AREA) area-status-copy

full-scan-netlist: full-layout
	$(FULL_AREA) $(FULL_AS_BUILT) $(FULL_SIM_DIR)/eag_rvt.v

.PHONY: full-scan-shift full-xcheck full-check-floorplan full-check-placed full-check-ties full-check-ties-placed \
  full-status-copy full-scan-netlist

# CHECKS WHILE WORKING
# The checks above with the SLVT share, the hold buffers by class and the equivalence with this part's RTL.
full-checks: full-scan-netlist full-synth
	$(MAKE) full-scan-shift full-xcheck full-check-floorplan full-check-ties
	$(PYTHON) scripts/slvt_share.py $(FULL_FINAL).def
	$(PYTHON) scripts/hold_classes.py --def $(FULL_FINAL).def --max $(AREA_HOLD_BUFFERS_MAX) \
	  --scan-max $(AREA_SCAN_HOLD_BUFFERS_MAX)
	$(MAKE) $(FULL_AS_BUILT) full-equivalence
	$(MAKE) full-status-copy

# SIGN-OFF
# The committed bump feed points against the final layout, the scan netlist, the power by class, the sign-off
# run, the checks above and the ingress_ready margin of release 1.3 (30 ps). Clock insertion, skew and slew are
# sign-off's goals.
signoff-full: full-scan-netlist full-synth
	$(MAKE) $(FULL_AS_BUILT) full-bumps-check
	$(MAKE) $(FULL_AS_BUILT) full-power
	signoff run $(FULL_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
	$(MAKE) full-scan-shift full-xcheck full-check-floorplan full-check-ties
	$(PYTHON) scripts/slvt_share.py $(FULL_FINAL).def
	$(PYTHON) scripts/ir_worst.py $(SIGNOFF_DIR)/eag-full/ir
	$(PYTHON) scripts/port_slack.py $(SIGNOFF_DIR)/eag-full --ready-min $(AREA_READY_MIN)
	$(PYTHON) scripts/hold_classes.py --def $(FULL_FINAL).def --max $(AREA_HOLD_BUFFERS_MAX) \
	  --scan-max $(AREA_SCAN_HOLD_BUFFERS_MAX)
	$(MAKE) $(FULL_AS_BUILT) full-equivalence
	$(MAKE) full-status-copy
	$(MAKE) $(FULL_AS_BUILT) handoff-full

.PHONY: full-checks signoff-full

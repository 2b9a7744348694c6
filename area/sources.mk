# RELEASE 1.7: AREA RECOVERY OF THE 900 MHZ PART
# Release 1.6's patched sources with one more patch: REVISION 7 from four tie pairs of the top level, as in
# release 1.5, and the bench's REVISION at 7. As for the earlier releases, the copy is patched in a scratch
# folder and moved into place only when every hunk applied exactly.
AREA_SOURCE_DIR := build/area/src
AREA_SOURCE_STAMP := build/area/stamps/sources
AREA_REVISION := 7
AREA_SOURCE_INPUTS := $(ECO3_SOURCE_INPUTS) area/rtl.patch area/bench.patch

$(AREA_SOURCE_STAMP): $(AREA_SOURCE_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),REVISION=$(AREA_REVISION))

$(AREA_SOURCE_DIR)/patched: $(AREA_SOURCE_STAMP) $(ECO3_SOURCE_DIR)/patched
	rm -rf $(AREA_SOURCE_DIR) $(AREA_SOURCE_DIR).new
	mkdir -p $(AREA_SOURCE_DIR).new
	cp -r $(ECO3_SOURCE_DIR)/rtl $(ECO3_SOURCE_DIR)/tb $(AREA_SOURCE_DIR).new/
	cd $(AREA_SOURCE_DIR).new && $(ECO_PATCH) < $(CURDIR)/area/rtl.patch
	cd $(AREA_SOURCE_DIR).new && $(ECO_PATCH) < $(CURDIR)/area/bench.patch
	grep -q "^  localparam \[3:0\] REVISION = 4'd$(AREA_REVISION);" $(AREA_SOURCE_DIR).new/rtl/eag_apb.v \
	  || { echo "FAIL RTL REVISION is not $(AREA_REVISION)"; exit 1; }
	grep -q "^  localparam logic \[3:0\] REVISION = 4'd$(AREA_REVISION);" $(AREA_SOURCE_DIR).new/tb/eag_tb.sv \
	  || { echo "FAIL bench REVISION is not $(AREA_REVISION)"; exit 1; }
	mv $(AREA_SOURCE_DIR).new $(AREA_SOURCE_DIR)
	touch $@

area-sources: $(AREA_SOURCE_DIR)/patched

# SYNTHESIS
# The tie pairs and their bit nets are kept as written.
AREA_DESIGN_JSON := area/design.json
AREA_SYNTH_DIR = $(BUILD)/area/synth
AREA_SYNTH = $(AREA_SYNTH_DIR)/eag.v
AREA_DONT_TOUCH = $(foreach bit,0 1 2 3,area_revision_$(bit)_high area_revision_$(bit)_low area_revision_$(bit))

area-synth: area-sources
	$(MAKE) --no-print-directory $(AREA_SYNTH) SYNTH_DIR=$(AREA_SYNTH_DIR) DESIGN_JSON=$(AREA_DESIGN_JSON) \
	  SYNTH_DONT_TOUCH="$(AREA_DONT_TOUCH)"

# BENCH
AREA_SIGNOFF_CONFIG = signoff/eag-area.toml

area-bench: area-sources
	signoff run $(AREA_SIGNOFF_CONFIG) -j 4 --only lock,design,bench --out $(SIGNOFF_DIR)/bench-area

.PHONY: area-sources area-synth area-bench

# PATCHED SOURCES
# Release 1.4 is release 1.1's patched sources with a second patch, in which REVISION is a placeholder. The
# value is written into the patch before it is applied: 2 for release 1.4 and 3 for the metal-only rehearsal, a
# value that no release takes. As for release 1.1, the copy is patched in a scratch folder and moved into place
# only when every hunk applied exactly.
ECO2_SOURCE_DIR := build/eco2/src
ECO2_SOURCE_STAMP := build/eco2/stamps/sources
ECO2_REVISION := 2
METAL_SOURCE_DIR := build/metal/src
METAL_SOURCE_STAMP := build/metal/stamps/sources
METAL_REVISION := 3
ECO2_SOURCE_INPUTS := $(ECO_SOURCE_INPUTS) eco2/rtl.patch eco2/bench.patch

$(ECO2_SOURCE_STAMP): $(ECO2_SOURCE_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),REVISION=$(ECO2_REVISION))

$(METAL_SOURCE_STAMP): $(ECO2_SOURCE_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),REVISION=$(METAL_REVISION))

# Copy, patch at one value of REVISION, check it and move: folder, value
define revision_sources
	rm -rf $(1) $(1).new
	mkdir -p $(1).new
	cp -r $(ECO_SOURCE_DIR)/rtl $(ECO_SOURCE_DIR)/tb $(1).new/
	sed 's/@REVISION@/$(2)/g' eco2/rtl.patch > $(1).new/rtl.patch
	sed 's/@REVISION@/$(2)/g' eco2/bench.patch > $(1).new/bench.patch
	cd $(1).new && $(ECO_PATCH) < rtl.patch
	cd $(1).new && $(ECO_PATCH) < bench.patch
	rm $(1).new/rtl.patch $(1).new/bench.patch
	grep -q "^  localparam \[3:0\] REVISION = 4'd$(2);" $(1).new/rtl/eag_apb.v || { echo "FAIL RTL REVISION is not $(2)"; exit 1; }
	grep -q "^  localparam logic \[3:0\] REVISION = 4'd$(2);" $(1).new/tb/eag_tb.sv || { echo "FAIL bench REVISION is not $(2)"; exit 1; }
	mv $(1).new $(1)
	touch $@
endef

$(ECO2_SOURCE_DIR)/patched: $(ECO2_SOURCE_STAMP) $(ECO_SOURCE_DIR)/patched
	$(call revision_sources,$(ECO2_SOURCE_DIR),$(ECO2_REVISION))

$(METAL_SOURCE_DIR)/patched: $(METAL_SOURCE_STAMP) $(ECO_SOURCE_DIR)/patched
	$(call revision_sources,$(METAL_SOURCE_DIR),$(METAL_REVISION))

eco2-sources: $(ECO2_SOURCE_DIR)/patched

metal-sources: $(METAL_SOURCE_DIR)/patched

# SYNTHESIS OF THE CHANGED RTL
ECO2_DESIGN_JSON := eco2/design.json
METAL_DESIGN_JSON := eco2/design-metal.json
ECO2_SYNTH_DIR = $(BUILD)/eco2/synth
ECO2_SYNTH = $(ECO2_SYNTH_DIR)/eag.v
METAL_SYNTH_DIR = $(BUILD)/metal/synth
METAL_SYNTH = $(METAL_SYNTH_DIR)/eag.v

eco2-synth: eco2-sources
	$(MAKE) --no-print-directory $(ECO2_SYNTH) SYNTH_DIR=$(ECO2_SYNTH_DIR) DESIGN_JSON=$(ECO2_DESIGN_JSON)

metal-synth: metal-sources
	$(MAKE) --no-print-directory $(METAL_SYNTH) SYNTH_DIR=$(METAL_SYNTH_DIR) DESIGN_JSON=$(METAL_DESIGN_JSON)

# BENCH
ECO2_SIGNOFF_CONFIG = signoff/eag-eco2.toml

eco2-bench: eco2-sources
	signoff run $(ECO2_SIGNOFF_CONFIG) -j 4 --only lock,design,bench --out $(SIGNOFF_DIR)/bench-eco2

.PHONY: eco2-sources metal-sources eco2-synth metal-synth eco2-bench

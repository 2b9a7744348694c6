# PATCHED SOURCES
# Release 1.6 is release 1.4's patched sources at REVISION 4 with a third patch: CLEAR_FLAGS also clears
# BIST_MASK while the memory test controller is idle. As for releases 1.1 and 1.4, the copy is patched in a
# scratch folder and moved into place only when every hunk applied exactly.
ECO3_SOURCE_DIR := build/eco3/src
ECO3_SOURCE_STAMP := build/eco3/stamps/sources
ECO3_REVISION := 4
ECO3_SOURCE_INPUTS := $(ECO2_SOURCE_INPUTS) eco3/rtl.patch eco3/bench.patch

$(ECO3_SOURCE_STAMP): $(ECO3_SOURCE_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),REVISION=$(ECO3_REVISION))

$(ECO3_SOURCE_DIR)/patched: $(ECO3_SOURCE_STAMP) $(ECO_SOURCE_DIR)/patched
	$(call revision_sources,$(ECO3_SOURCE_DIR),$(ECO3_REVISION))
	rm -rf $(ECO3_SOURCE_DIR).new
	mv $(ECO3_SOURCE_DIR) $(ECO3_SOURCE_DIR).new
	cd $(ECO3_SOURCE_DIR).new && $(ECO_PATCH) < $(CURDIR)/eco3/rtl.patch
	cd $(ECO3_SOURCE_DIR).new && $(ECO_PATCH) < $(CURDIR)/eco3/bench.patch
	mv $(ECO3_SOURCE_DIR).new $(ECO3_SOURCE_DIR)
	touch $@

eco3-sources: $(ECO3_SOURCE_DIR)/patched

# SYNTHESIS OF THE CHANGED RTL
# The reference of the equivalence proofs; the layout is release 1.4's, changed in metal.
ECO3_DESIGN_JSON := eco3/design.json
ECO3_SYNTH_DIR = $(BUILD)/eco3/synth
ECO3_SYNTH = $(ECO3_SYNTH_DIR)/eag.v

eco3-synth: eco3-sources
	$(MAKE) --no-print-directory $(ECO3_SYNTH) SYNTH_DIR=$(ECO3_SYNTH_DIR) DESIGN_JSON=$(ECO3_DESIGN_JSON)

.PHONY: eco3-sources eco3-synth

# RELEASE 1.5: THE FOUR-MACRO DERIVATIVE
# Release 1.4's sources with the derivative's patches: one 256x256 macro a bank, the memory test on four
# macros, REVISION 9 from four tie pairs and eight lanes only. As for releases 1.1 and 1.4, the copy is
# patched in a scratch folder and moved into place only when every hunk applied exactly.
W256_SOURCE_DIR := build/w256/src
W256_SOURCE_STAMP := build/w256/stamps/sources
W256_REVISION := 9
W256_SOURCE_INPUTS := $(ECO2_SOURCE_INPUTS) w256/rtl.patch w256/bench.patch

$(W256_SOURCE_STAMP): $(W256_SOURCE_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),REVISION=$(W256_REVISION))

$(W256_SOURCE_DIR)/patched: $(W256_SOURCE_STAMP) $(ECO2_SOURCE_DIR)/patched
	rm -rf $(W256_SOURCE_DIR) $(W256_SOURCE_DIR).new
	mkdir -p $(W256_SOURCE_DIR).new
	cp -r $(ECO2_SOURCE_DIR)/rtl $(ECO2_SOURCE_DIR)/tb $(W256_SOURCE_DIR).new/
	cd $(W256_SOURCE_DIR).new && $(ECO_PATCH) < $(CURDIR)/w256/rtl.patch
	cd $(W256_SOURCE_DIR).new && $(ECO_PATCH) < $(CURDIR)/w256/bench.patch
	grep -q "^  localparam \[3:0\] REVISION = 4'd$(W256_REVISION);" $(W256_SOURCE_DIR).new/rtl/eag_apb.v \
	  || { echo "FAIL RTL REVISION is not $(W256_REVISION)"; exit 1; }
	grep -q "^  localparam logic \[3:0\] REVISION = 4'd$(W256_REVISION);" $(W256_SOURCE_DIR).new/tb/eag_tb.sv \
	  || { echo "FAIL bench REVISION is not $(W256_REVISION)"; exit 1; }
	mv $(W256_SOURCE_DIR).new $(W256_SOURCE_DIR)
	touch $@

w256-sources: $(W256_SOURCE_DIR)/patched

# SYNTHESIS
W256_DESIGN_JSON := w256/design.json
W256_SYNTH_DIR = $(BUILD)/w256/synth
W256_SYNTH = $(W256_SYNTH_DIR)/eag.v

w256-synth: w256-sources
	$(MAKE) --no-print-directory $(W256_SYNTH) SYNTH_DIR=$(W256_SYNTH_DIR) DESIGN_JSON=$(W256_DESIGN_JSON) \
	  SYNTH_SRAM=fakeram7_256x256 SYNTH_DONT_TOUCH="$(W256_DONT_TOUCH)"

# BENCH
W256_SIGNOFF_CONFIG = signoff/eag-w256.toml

w256-bench: w256-sources
	signoff run $(W256_SIGNOFF_CONFIG) -j 4 --only lock,design,bench --out $(SIGNOFF_DIR)/bench-w256

# LANE COUNT
# The derivative is built at eight lanes only. Every other count must stop at the lane guard of the top, and a
# count that stops for another reason fails the check too.
W256_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(W256_DESIGN_JSON)"))["files"]))')
W256_LINT_MODELS = w256/models/fakeram7_256x256.v \
  $(filter-out %/fakeram_256x128.v,$(sort $(wildcard $(W256_SOURCE_DIR)/tb/models/*.v))) \
  $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_*.v)
W256_LINT_LOG = build/w256/lanes-check.log
W256_LANES_GUARD = eag_lanes_must_be_8_with_one_macro_a_bank

w256-lanes-check: w256-sources
	@$(LINT) -GLANES=8 $(W256_RTL_FILES) $(W256_LINT_MODELS) > $(W256_LINT_LOG) 2>&1 \
	  || { grep '%Error' $(W256_LINT_LOG) | head -n 5; echo "FAIL LANES=8 does not elaborate"; exit 1; }
	@for lanes in 4 5 6 7; do \
	  if $(LINT) -GLANES=$$lanes $(W256_RTL_FILES) $(W256_LINT_MODELS) > $(W256_LINT_LOG) 2>&1; then \
	    echo "FAIL LANES=$$lanes elaborates"; exit 1; fi; \
	  grep -q "%Error.*'$(W256_LANES_GUARD)'" $(W256_LINT_LOG) \
	    || { grep '%Error' $(W256_LINT_LOG) | head -n 5; echo "FAIL LANES=$$lanes stops before the lane guard"; exit 1; }; \
	done
	@echo "PASS LANES 8 elaborates, 4 to 7 stop at the lane guard"

.PHONY: w256-sources w256-synth w256-bench w256-lanes-check

# The revision tie pairs and their bit nets, which synthesis keeps as written
W256_DONT_TOUCH = $(foreach bit,0 1 2 3,w256_revision_$(bit)_high w256_revision_$(bit)_low w256_revision_$(bit))

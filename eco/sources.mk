# PATCHED SOURCES
# Release 1.1 is built from a copy of the frozen RTL and bench with the ECO's patches applied. The copy is
# patched in a scratch folder and moved into place only when every hunk applied exactly, without fuzz.
ECO_SOURCE_DIR := build/eco1/src
ECO_SOURCE_STAMP := build/eco1/stamps/sources
ECO_SOURCE_INPUTS := $(sort $(wildcard rtl/*.v tb/*.sv tb/models/*.v)) eco/rtl.patch eco/bench.patch
ECO_PATCH = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-

$(ECO_SOURCE_STAMP): $(ECO_SOURCE_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(ECO_SOURCE_DIR)/patched: $(ECO_SOURCE_STAMP)
	rm -rf $(ECO_SOURCE_DIR) $(ECO_SOURCE_DIR).new
	mkdir -p $(ECO_SOURCE_DIR).new
	cp -r rtl tb $(ECO_SOURCE_DIR).new/
	cd $(ECO_SOURCE_DIR).new && $(ECO_PATCH) < $(CURDIR)/eco/rtl.patch
	cd $(ECO_SOURCE_DIR).new && $(ECO_PATCH) < $(CURDIR)/eco/bench.patch
	mv $(ECO_SOURCE_DIR).new $(ECO_SOURCE_DIR)
	touch $@

eco-sources: $(ECO_SOURCE_DIR)/patched

# BENCH AT FOUR LANES
# Sign-off runs the bench on the design at its default of eight lanes, and the bench may not override a
# parameter, so these runs take a copy of the patched top whose default is four lanes. The saturation run
# needs 16.8 million refused cycles, too many for the sign-off bench, so it is made here too. Each run must end
# with BENCH PASS.
ECO_LANES4_DIR := build/eco1/lanes4
ECO_LANES4_CPUS ?= 8-11
ECO_LANES4_RUNS = stall_count sustained stall_saturation
ECO_DESIGN_JSON := eco/design.json
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_JSON)"))["files"]))')
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_JSON)"))["bench"]["files"]))')
ECO_VERILATOR = nice -n 10 taskset -c $(ECO_LANES4_CPUS) verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-assign unique --x-initial unique \
  --output-split-cfuncs 1000 --output-groups 4 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1'

$(ECO_LANES4_DIR)/eag.v: $(ECO_SOURCE_DIR)/patched
	mkdir -p $(@D)
	sed 's/^  parameter LANES = 8$$/  parameter LANES = 4/' $(ECO_SOURCE_DIR)/rtl/eag.v > $@
	grep -q '^  parameter LANES = 4$$' $@ || { echo "FAIL no LANES default to set in $(ECO_SOURCE_DIR)/rtl/eag.v"; exit 1; }

$(ECO_LANES4_DIR)/bench: $(ECO_LANES4_DIR)/eag.v $(ECO_DESIGN_JSON)
	rm -rf $(ECO_LANES4_DIR)/obj
	$(ECO_VERILATOR) --top-module eag_tb --Mdir $(ECO_LANES4_DIR)/obj -o $(abspath $@) \
	  $(sort $(wildcard $(ECO_SOURCE_DIR)/tb/models/*.v)) $(filter-out %/eag.v,$(ECO_RTL_FILES)) $< $(ECO_BENCH_FILES) \
	  > $(ECO_LANES4_DIR)/build.log 2>&1 || { tail -40 $(ECO_LANES4_DIR)/build.log; exit 1; }

eco-lanes4: $(ECO_LANES4_DIR)/bench
	@set -e; for run in $(ECO_LANES4_RUNS); do \
	  nice -n 10 taskset -c $(ECO_LANES4_CPUS) $< +verilator+seed+1 +test=$$run > $(ECO_LANES4_DIR)/$$run.log 2>&1 || true; \
	  grep -E "^(FIGURE |$$run: )" $(ECO_LANES4_DIR)/$$run.log || true; \
	  if [ "$$(grep -v '^- ' $(ECO_LANES4_DIR)/$$run.log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q 'BENCH FAIL' $(ECO_LANES4_DIR)/$$run.log; then \
	    echo "PASS LANES=4 test=$$run"; \
	  else \
	    grep -v '^- ' $(ECO_LANES4_DIR)/$$run.log | tail -n 20; echo "FAIL LANES=4 test=$$run"; exit 1; \
	  fi; \
	done

.PHONY: eco-sources eco-lanes4

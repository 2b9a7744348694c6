# BENCH
# Release 1.6's bench runs on its patched copy with the project's model of the 256x128 macro, which the
# configuration names. Eight of its runs each fail one macro in turn, so BIST_MASK's bit order is checked.
ECO3_SIGNOFF_CONFIG = signoff/eag-eco3.toml

eco3-bench: eco3-sources
	signoff run $(ECO3_SIGNOFF_CONFIG) -j 4 --only lock,design,bench --out $(SIGNOFF_DIR)/bench-eco3

# MUTANTS
# Drawn on release 1.6's RTL; each draw repeats the runs many times, so this stays out of CI.
eco3-mutants: eco3-sources
	signoff run $(ECO3_SIGNOFF_CONFIG) -j 4 --only lock,design,bench,mutants --out $(SIGNOFF_DIR)/mutants-eco3

# STATUS COPY CROSSING
# Release 1.1's status-copy check, bound into release 1.6's RTL under its bench, every run at its one clock period.
# The sign-off bench cannot see the status copy loading at other edges, which shows the same values at the ports
# only sooner. The rule is written out here, since the release 1.1 rule's source folder is a variable that its own
# patch rule also uses.
ECO3_CHECK_DIR = build/eco3/checks/status_copy
ECO3_CHECK_MODELS = $(filter-out %/fakeram_256x128.v,$(sort $(wildcard $(ECO3_SOURCE_DIR)/tb/models/*.v))) \
  eco3/models/fakeram_256x128.v
ECO3_DESIGN_FILES = $(shell python3 -c 'import json; d = json.load(open("$(ECO3_DESIGN_JSON)")); print(" ".join(d["files"] + d["bench"]["files"]))')
ECO3_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(entry.replace(" ", ",") for entry in json.load(open("$(ECO3_DESIGN_JSON)"))["bench"]["plusargs"]))')

$(ECO3_CHECK_DIR)/bench: $(ECO3_SOURCE_DIR)/patched tests/bench/eag_status_copy_check.sv $(ECO3_DESIGN_JSON) \
  eco3/models/fakeram_256x128.v
	rm -rf $(@D)/obj
	mkdir -p $(@D)
	$(ECO_CHECK_VERILATOR) --top-module eag_tb --Mdir $(@D)/obj -o $(abspath $@) \
	  $(ECO3_CHECK_MODELS) $(ECO3_DESIGN_FILES) tests/bench/eag_status_copy_check.sv \
	  > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

eco3-status-copy: $(ECO3_CHECK_DIR)/bench
	@set -e; for run in $(ECO3_BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d + | tr = _); \
	  $(call eco_check_run,$<,$(ECO3_CHECK_DIR)/$$name.log,$$(echo $$run | tr , ' ') +period_ns=1.111,status copy $$run); \
	done

.PHONY: eco3-bench eco3-mutants eco3-status-copy

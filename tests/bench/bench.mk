# BENCH CHECKS ON THE PATCHED RTL
# Two checks that the sign-off bench cannot hold run here, on the RTL alone and outside CI, at the clock periods
# of release 1.1 and of the 1.0 GHz grade. The sign-off bench may not reach inside the design, already has the
# twelve runs allowed, and is also run on netlists whose registers have lost their names. Every run must end
# with BENCH PASS and print no error.
ECO_CHECK_DIR ?= build/eco1/checks
ECO_CHECK_CPUS ?= 8-11
ECO_CHECK_JOBS ?= 4
ECO_CHECK_RTL ?= $(ECO_RTL_FILES)
ECO_CHECK_MODELS = $(sort $(wildcard $(ECO_SOURCE_DIR)/tb/models/*.v))
ECO_CHECK_PERIODS = $(shell python3 -c 'import json, sys; print(" ".join(str(json.load(open(f))["clocks"][0]["period_ns"]) for f in sys.argv[1:]))' $(ECO_DESIGN_JSON) $(GRADE_DESIGN_JSON))
ECO_CHECK_VERILATOR = nice -n 10 taskset -c $(ECO_CHECK_CPUS) verilator --binary --timing -j $(ECO_CHECK_JOBS) \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY --x-assign unique --x-initial unique \
  --output-split-cfuncs 1000 --output-groups 4 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1'

# One run: binary, log, plusargs, name
define eco_check_run
nice -n 10 taskset -c $(ECO_CHECK_CPUS) $(1) +verilator+seed+1 $(3) > $(2) 2>&1 || true; \
grep -E "^ERROR|%Error|^stall_saturation: " $(2) | head -n 5 || true; \
if [ "$$(grep -v '^- ' $(2) | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' $(2); then \
  echo "PASS $(4)"; \
else \
  grep -v '^- ' $(2) | tail -n 1; echo "FAIL $(4)"; exit 1; \
fi
endef

# STATUS COPY CROSSING
# The locked bench, every run of the design description, with a check bound into the APB unit: the status copy
# loads only at the edge after a new toggle leaves the synchronizer. A copy that loads at other edges samples a
# word that can be changing, yet in a zero-delay simulation it shows the same values at the ports, only sooner.
ECO_STATUS_COPY_DIR = $(ECO_CHECK_DIR)/status_copy
ECO_STATUS_COPY_CHECK = tests/bench/eag_status_copy_check.sv
ECO_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(entry.replace(" ", ",") for entry in json.load(open("$(ECO_DESIGN_JSON)"))["bench"]["plusargs"]))')

$(ECO_STATUS_COPY_DIR)/bench: $(ECO_SOURCE_DIR)/patched $(ECO_STATUS_COPY_CHECK) $(ECO_DESIGN_JSON)
	rm -rf $(@D)/obj
	mkdir -p $(@D)
	$(ECO_CHECK_VERILATOR) --top-module eag_tb --Mdir $(@D)/obj -o $(abspath $@) \
	  $(ECO_CHECK_MODELS) $(ECO_CHECK_RTL) $(ECO_BENCH_FILES) $(ECO_STATUS_COPY_CHECK) \
	  > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

eco-status-copy: $(ECO_STATUS_COPY_DIR)/bench
	@set -e; for period in $(ECO_CHECK_PERIODS); do for run in $(ECO_BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d + | tr = _); \
	  $(call eco_check_run,$<,$(ECO_STATUS_COPY_DIR)/$$name.clk_$$period.log,$$(echo $$run | tr , ' ') +period_ns=$$period,status copy $$run clk $$period ns); \
	done; done

# STALL COUNT SATURATION AT EIGHT LANES
# From zero the count needs 16.8 million refused cycles to reach 0xFFFFFF, far beyond the sign-off bench's 40 s,
# so this bench writes the core's count to just below the limit and refuses beats from there.
ECO_SATURATION_DIR = $(ECO_CHECK_DIR)/stall_saturation
ECO_SATURATION_BENCH = tests/bench/eag_stall_saturation_tb.sv

$(ECO_SATURATION_DIR)/bench: $(ECO_SOURCE_DIR)/patched $(ECO_SATURATION_BENCH) $(ECO_DESIGN_JSON)
	rm -rf $(@D)/obj
	mkdir -p $(@D)
	$(ECO_CHECK_VERILATOR) --top-module eag_stall_saturation_tb --Mdir $(@D)/obj -o $(abspath $@) \
	  $(ECO_CHECK_MODELS) $(ECO_CHECK_RTL) $(ECO_SATURATION_BENCH) \
	  > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

eco-stall-saturation: $(ECO_SATURATION_DIR)/bench
	@set -e; for period in $(ECO_CHECK_PERIODS); do \
	  $(call eco_check_run,$<,$(ECO_SATURATION_DIR)/clk_$$period.log,+period_ns=$$period,stall saturation LANES=8 clk $$period ns); \
	done

eco-bench-checks: eco-status-copy eco-stall-saturation

.PHONY: eco-status-copy eco-stall-saturation eco-bench-checks

# HAND-OFF VIEWS
# The layout's views are written from the final database. Parasitics and IR reports are copied from the
# sign-off run, which must have judged this very layout, so that the views hold what sign-off timed.
HANDOFF_MODES = func shift bist
HANDOFF_CORNERS = SS FF

# Release 1.0 from the frozen layout
HANDOFF_RELEASE = 1.0
HANDOFF_GOAL = handoff
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_LAYOUT = $(BACKEND_RESULTS)/7_final
SIGNOFF_RUN = $(SIGNOFF_DIR)/eag

# A grade's functional and BIST constraints stand in its own folder; shift mode is shared.
HANDOFF_SDC_DIR = constraints
handoff_sdc = $(firstword $(wildcard $(HANDOFF_SDC_DIR)/$(1).sdc) constraints/$(1).sdc)

HANDOFF_LOGS = $(HANDOFF_DIR)/logs
FINAL_DB = $(HANDOFF_LAYOUT).odb
IR_REPORTS = $(foreach rail,VDD VSS,$(foreach kind,voltage.csv current.csv log,$(SIGNOFF_RUN)/ir/$(rail).$(kind)))
SIGNOFF_FILES = $(SIGNOFF_RUN)/report.json $(HANDOFF_CORNERS:%=$(SIGNOFF_RUN)/parasitics/%.spef) $(IR_REPORTS)
HOTSPOT_RECORD ?= runs/hotspot-1.rst
STA = nice -n 10 taskset -c $(ROUTER_CPUS) timeout 600 sta -no_init -no_splash -exit

handoff: $(HANDOFF_LAYOUT).gds
	@test -f $(HOTSPOT_RECORD) || { echo "handoff: the hot-spot record $(HOTSPOT_RECORD) is missing"; exit 1; }
	@for file in $(SIGNOFF_FILES); do \
	  test -f $$file || { echo "handoff: $$file is missing; run the whole sign-off on this layout first"; exit 1; }; \
	done
	@for file in $(HANDOFF_LAYOUT).def $<; do \
	  grep -q "$$($(HASH) < $$file | cut -d' ' -f1)" $(SIGNOFF_RUN)/report.json || \
	    { echo "handoff: the sign-off run in $(SIGNOFF_RUN) did not judge this $$file"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF_DIR)/ir

# Sign-off's parasitics and IR reports
	for corner in $(HANDOFF_CORNERS); do cp $(SIGNOFF_RUN)/parasitics/$$corner.spef $(HANDOFF_DIR)/eag_$$corner.spef; done
	cp $(IR_REPORTS) $(HANDOFF_DIR)/ir
	$(PYTHON) scripts/ir_worst.py $(SIGNOFF_RUN)/ir > $(HANDOFF_DIR)/ir/worst.txt || { cat $(HANDOFF_DIR)/ir/worst.txt; exit 1; }

# Timing views, one session a corner
	for corner in $(HANDOFF_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF_DIR) START_DB=$(FINAL_DB) SDC_FILE=$(call handoff_sdc,func) \
	    $(ROUTER) -log $(HANDOFF_LOGS)/views_$$corner.log $(FLOW)/handoff.tcl || exit 1; \
	done

# Constraints, one flat file a mode
	for mode in $(HANDOFF_MODES); do \
	  sdc=$(HANDOFF_SDC_DIR)/$$mode.sdc; test -f $$sdc || sdc=constraints/$$mode.sdc; \
	  VIEW_MODE=$$mode VIEW_DIR=$(HANDOFF_DIR) SDC_FILE=$$sdc START_DB=$(FINAL_DB) \
	    $(ROUTER) -log $(HANDOFF_LOGS)/sdc_$$mode.log $(FLOW)/write_sdc.tcl || exit 1; \
	done

	cp $< $(HANDOFF_DIR)/eag.gds
	cp $(HOTSPOT_RECORD) $(HANDOFF_DIR)/$(notdir $(HOTSPOT_RECORD))
	$(MAKE) --no-print-directory check-handoff-sdc
	$(MAKE) --no-print-directory handoff-manifest

# RELEASE 1.1
# The same views of the ECO's final layout, from its own sign-off run, in a folder of their own.
HANDOFF_ECO1 = HANDOFF_RELEASE=1.1 HANDOFF_GOAL=handoff-eco1 HANDOFF_DIR=$(BUILD)/handoff-eco1 \
  HANDOFF_LAYOUT=$(ECO_FINAL) SIGNOFF_RUN=$(SIGNOFF_DIR)/eag-eco1

handoff-eco1:
	@test -n "$(ECO_FINAL)" || { echo "handoff-eco1: the ECO layout stage is not part of this build"; exit 1; }
	$(MAKE) --no-print-directory handoff $(HANDOFF_ECO1)

# RELEASE 1.8: THE 1.0 GHZ GRADE
# The 1.0 GHz grade's views, timed at 1.000 ns from its own constraints and sign-off run.
HANDOFF_GRADE = HANDOFF_RELEASE=1.8 HANDOFF_GOAL=handoff-1g HANDOFF_DIR=$(BUILD)/handoff-1g \
  HANDOFF_LAYOUT=$(GRADE_FINAL) SIGNOFF_RUN=$(SIGNOFF_DIR)/eag-1g HANDOFF_SDC_DIR=$(GRADE_SDC_DIR) \
  HOTSPOT_RECORD=$(GRADE_HOTSPOT_RECORD)

handoff-1g:
	$(MAKE) --no-print-directory -o $(GRADE_FINAL).gds handoff $(HANDOFF_GRADE)

# RELEASE 1.3
# The power-recovered layout's views, from its own sign-off run, in release 1.1's slot and constraints.
HANDOFF_LP = HANDOFF_RELEASE=1.3 HANDOFF_GOAL=handoff-lp HANDOFF_DIR=$(BUILD)/handoff-lp \
  HANDOFF_LAYOUT=$(LP_FINAL) SIGNOFF_RUN=$(SIGNOFF_DIR)/eag-lp HOTSPOT_RECORD=$(LP_HOTSPOT_RECORD)

handoff-lp:
	$(MAKE) --no-print-directory -o $(LP_FINAL).gds handoff $(HANDOFF_LP)

# RELEASE 1.4
# The ECO's views, from its own sign-off run, in release 1.3's slot and constraints. The ECO keeps release 1.3's
# placement and power grid, so the hot-spot record is release 1.3's.
HANDOFF_ECO2 = HANDOFF_RELEASE=1.4 HANDOFF_GOAL=handoff-eco2 HANDOFF_DIR=$(BUILD)/handoff-eco2 \
  HANDOFF_LAYOUT=$(ECO2_FINAL) SIGNOFF_RUN=$(SIGNOFF_DIR)/eag-eco2 HOTSPOT_RECORD=$(LP_HOTSPOT_RECORD)

handoff-eco2:
	@test -n "$(ECO2_FINAL)" || { echo "handoff-eco2: the release 1.4 layout stage is not part of this build"; exit 1; }
	$(MAKE) --no-print-directory -o $(ECO2_FINAL).gds handoff $(HANDOFF_ECO2)

# RELEASE 1.6
# The metal-only ECO's views, from its own sign-off run. Placement and grid are release 1.4's, and so release
# 1.3's, so the hot-spot record is release 1.3's.
HANDOFF_ECO3 = HANDOFF_RELEASE=1.6 HANDOFF_GOAL=handoff-eco3 HANDOFF_DIR=$(BUILD)/handoff-eco3 \
  HANDOFF_LAYOUT=$(ECO3_FINAL) SIGNOFF_RUN=$(SIGNOFF_DIR)/eag-eco3 HOTSPOT_RECORD=$(LP_HOTSPOT_RECORD)

handoff-eco3:
	@test -n "$(ECO3_FINAL)" || { echo "handoff-eco3: the release 1.6 layout stage is not part of this build"; exit 1; }
	$(MAKE) --no-print-directory -o $(ECO3_FINAL).gds handoff $(HANDOFF_ECO3)

# RELEASE 1.8: THE EIGHT-MACRO PARTS
# The views of both outlines, each from its own sign-off run, in release 1.6's constraints. Placement and grid
# are each layout's own, and so is its hot-spot record.
HANDOFF_AREA = HANDOFF_RELEASE=1.8 HANDOFF_GOAL=handoff-area HANDOFF_DIR=$(BUILD)/handoff-area \
  HANDOFF_LAYOUT=$(AREA_FINAL) SIGNOFF_RUN=$(SIGNOFF_DIR)/eag-area HOTSPOT_RECORD=runs/area-repair-2.rst
HANDOFF_FULL = HANDOFF_RELEASE=1.8 HANDOFF_GOAL=handoff-full HANDOFF_DIR=$(BUILD)/handoff-full \
  HANDOFF_LAYOUT=$(FULL_FINAL) SIGNOFF_RUN=$(SIGNOFF_DIR)/eag-full HOTSPOT_RECORD=runs/full-repair-1.rst

handoff-area:
	@test -n "$(AREA_FINAL)" || { echo "handoff-area: the release 1.7 layout stage is not part of this build"; exit 1; }
	$(MAKE) --no-print-directory -o $(AREA_FINAL).gds handoff $(HANDOFF_AREA)

handoff-full:
	$(MAKE) --no-print-directory -o $(FULL_FINAL).gds handoff $(HANDOFF_FULL)

# STANDALONE SDC CHECK
# Each hand-off SDC is read alone in the static timer with the hand-off netlist and parasitics, at each corner.
# Any message from reading it, a loaded net without parasitics, an unconstrained endpoint or a crash fails.
CHECK_SDC_DIR ?= $(HANDOFF_DIR)

check-handoff-sdc:
	@mkdir -p $(CHECK_SDC_DIR)/logs
	@rm -f $(CHECK_SDC_DIR)/sdc_check.txt
	@status=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    log=$(CHECK_SDC_DIR)/logs/sdc_check_$${mode}_$$corner.log; \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=$(CHECK_SDC_DIR)/eag_$$mode.sdc \
	    CHECK_NETLIST=$(HANDOFF_DIR)/eag.v CHECK_SPEF=$(HANDOFF_DIR)/eag_$$corner.spef \
	    CHECK_PATHS=$(CHECK_SDC_DIR)/logs/worst_setup_$${mode}_$$corner.rpt \
	      $(STA) $(FLOW)/check_handoff_sdc.tcl > $$log 2>&1; \
	    code=$$?; \
	    grep -E '^(PASS|FAIL) ' $$log | tee -a $(CHECK_SDC_DIR)/sdc_check.txt; \
	    if [ $$code -ne 0 ] || ! grep -q '^PASS ' $$log; then \
	      grep -q '^FAIL ' $$log || { echo "FAIL $$mode $$corner: the timer stopped (exit $$code)"; tail -5 $$log; }; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# MANIFEST
# Names every hand-off file, what it is and the run that made it.
SIGNOFF_VERDICT = import json, sys; \
  report = json.load(open(sys.argv[1])); \
  groups = {}; \
  [groups.setdefault(check["status"], []).append(name) for name, check in report["checks"].items()]; \
  counts = ["%d %s" % (len(names), status) + ("" if status == "pass" else " (%s)" % ", ".join(names)) for status, names in groups.items()]; \
  print("SIGNOFF %s %s: %s" % (report["verdict"], report["name"], "; ".join(counts)))

handoff-manifest:
	@verdict=$$($(PYTHON) -c '$(SIGNOFF_VERDICT)' $(SIGNOFF_RUN)/report.json) || exit 1; \
	tree=$$(git describe --always --dirty) || exit 1; \
	if git ls-files --error-unmatch $(HOTSPOT_RECORD) > /dev/null 2>&1 && git diff --quiet HEAD -- $(HOTSPOT_RECORD); then \
	  record="committed in $$(git log -1 --format=%h -- $(HOTSPOT_RECORD))"; \
	else \
	  record="NOT COMMITTED"; \
	fi; \
	{ \
	  echo "Damselfish-EAG hand-off views, release $(HANDOFF_RELEASE)"; \
	  echo; \
	  echo "Work tree:  $$tree (git describe --always --dirty when the views were written)"; \
	  echo "Layout:     $(HANDOFF_LAYOUT).def and $(notdir $(HANDOFF_LAYOUT)).gds, the layout that sign-off judged"; \
	  echo "Sign-off:   $$verdict"; \
	  echo "            from $(SIGNOFF_RUN)/report.json"; \
	  echo "SDC check:  $$(grep -c '^PASS ' $(HANDOFF_DIR)/sdc_check.txt) of $(words $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS))) sessions passed, each SDC read alone at each corner (sdc_check.txt)"; \
	  echo; \
	  echo "eag.gds"; \
	  echo "    Layout, standard cells and SRAM macros merged, fill included."; \
	  echo "    Copy of $(HANDOFF_LAYOUT).gds from the layout flow."; \
	  echo "eag.lef"; \
	  echo "    Abstract. Pins on M4 to M7, every layer in use blocked over the die."; \
	  echo "    Written by make $(HANDOFF_GOAL) from $(FINAL_DB)."; \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "eag_$$corner.lib"; \
	    echo "    Timing view at $$corner, written in a session of that corner alone, with sign-off's $$corner parasitics"; \
	    echo "    and the functional SDC without the boundary driver. Written by make $(HANDOFF_GOAL) from $(FINAL_DB)."; \
	  done; \
	  echo "eag.v"; \
	  echo "    Final netlist with the scan chains. Fill and tap cells, which hold no logic, are left out."; \
	  echo "    Written by make $(HANDOFF_GOAL) from $(FINAL_DB)."; \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "eag_$$corner.spef"; \
	    echo "    Parasitics at $$corner from the extraction that sign-off timed, copied from $(SIGNOFF_RUN)/parasitics."; \
	  done; \
	  echo "    Sign-off uses one set of RC rules for the slow and the fast corner, so the two files are the same."; \
	  for mode in $(HANDOFF_MODES); do \
	    echo "eag_$$mode.sdc"; \
	    echo "    Constraints of the $$mode mode, one flat file that reads on its own (times in ps, capacitance in fF)."; \
	    sdc=$(HANDOFF_SDC_DIR)/$$mode.sdc; test -f $$sdc || sdc=constraints/$$mode.sdc; \
	    echo "    Written by make $(HANDOFF_GOAL) from $$sdc on $(FINAL_DB) with sign-off's parasitics."; \
	    grep -h '^Case analysis on ' $(HANDOFF_LOGS)/sdc_$$mode.log | fold -s -w 108 | sed 's/ *$$//; s/^/    /'; \
	  done; \
	  echo "$(patsubst $(SIGNOFF_RUN)/%,%,$(IR_REPORTS))"; \
	  echo "    Static IR drop of each rail on the power-virus activity, copied from $(SIGNOFF_RUN)/ir."; \
	  echo "ir/worst.txt"; \
	  echo "    The ten worst instances of each rail, fill and tap cells left out, from scripts/ir_worst.py."; \
	  echo "$(notdir $(HOTSPOT_RECORD))"; \
	  echo "    Hot-spot record, copy of $(HOTSPOT_RECORD), $$record."; \
	  echo "sdc_check.txt"; \
	  echo "    Each SDC above read alone in the static timer with eag.v and the parasitics, at each corner."; \
	  echo "logs/"; \
	  echo "    Logs of the sessions that wrote and checked the views."; \
	} > $(HANDOFF_DIR)/MANIFEST.txt
	@cat $(HANDOFF_DIR)/MANIFEST.txt

.PHONY: handoff handoff-eco1 handoff-1g handoff-lp handoff-eco2 handoff-eco3 handoff-area handoff-full check-handoff-sdc \
  handoff-manifest

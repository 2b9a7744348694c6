# HAND-OFF VIEWS
# GDS, abstract, timing views and parasitics per corner, the final netlist and one flat SDC per mode.
HANDOFF_DIR = $(BUILD)/handoff
FINAL_DB = $(BACKEND_RESULTS)/7_final.odb

handoff: $(BACKEND_RESULTS)/7_final.gds
	@mkdir -p $(HANDOFF_DIR)
	for corner in SS FF; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF_DIR) START_DB=$(FINAL_DB) SDC_FILE=constraints/func.sdc \
	    $(ROUTER) -log $(HANDOFF_DIR)/views_$$corner.log $(FLOW)/handoff.tcl || exit 1; \
	done
	for mode in func shift bist; do \
	  VIEW_MODE=$$mode VIEW_DIR=$(HANDOFF_DIR) SDC_FILE=constraints/$$mode.sdc START_DB=$(FINAL_DB) \
	    $(ROUTER) -log $(HANDOFF_DIR)/sdc_$$mode.log $(FLOW)/write_sdc.tcl || exit 1; \
	done
	cp $< $(HANDOFF_DIR)/eag.gds

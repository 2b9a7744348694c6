# REVISION TIE PAIRS
# Each pair abuts in its gate's row, its bit net keeps to M1, V1 and M2, and an M2 access stays free over the
# unused output, so that the metal path can move a bit. The release reads REVISION 2 and the rehearsal 3.
eco2-check-ties: $(ECO2_FINAL).def
	$(PYTHON) scripts/check_tie_pairs.py --def $< --lef-dir $(PLATFORM_DIR)/lef --revision $(ECO2_REVISION)

metal-check-ties: $(METAL_FINAL).def
	$(PYTHON) scripts/check_tie_pairs.py --def $< --lef-dir $(PLATFORM_DIR)/lef --revision $(METAL_REVISION)

.PHONY: eco2-check-ties metal-check-ties

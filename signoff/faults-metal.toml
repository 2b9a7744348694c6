# REVISION TIE PAIRS
# After the flip, bit 0 is on its TIEHI, so its TIELO is the unused cell that goes missing, and REVISION 3 leaves
# bit 2's TIEHI unused under the covering wire.
[[fault]]
name = "tie_unused_removed"
build = "python3 tests/faults/damage_def.py build/metal/results/metal_final.def drop-tie --bit 0"
command = "make -o build/metal/results/metal_final.def metal-check-ties"
says = "FAIL 0: eco2_revision_0_low is missing from the DEF"
needs = ["build/metal/results/metal_final.def"]

[[fault]]
name = "tie_access_covered"
build = "python3 tests/faults/damage_def.py build/metal/results/metal_final.def cover-tie --bit 2"
command = "make -o build/metal/results/metal_final.def metal-check-ties"
says = "FAIL 2: no free M2 access over eco2_revision_2_high H"
needs = ["build/metal/results/metal_final.def"]

# The flip left on the old cell: the rehearsal's layout must read 3, and release 1.4's reads 2.
[[fault]]
name = "flip_not_made"
build = "cp build/eco2/results/eco2_final.def build/metal/results/metal_final.def"
command = "make -o build/metal/results/metal_final.def metal-check-ties"
says = "where REVISION 3 gives 1"
needs = ["build/metal/results/metal_final.def", "build/eco2/results/eco2_final.def"]

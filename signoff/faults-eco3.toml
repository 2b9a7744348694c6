# BENCH
# Release 1.6 builds from its own copy of the patched sources, so the bench faults act on that copy.
[[fault]]
name = "mask_bits_swapped"
patch = "tests/faults/mask_bits_swapped_eco3.patch"
fails = "bench"

[[fault]]
name = "mask_clear_busy"
patch = "tests/faults/mask_clear_busy_eco3.patch"
fails = "bench"

# The first plan's rule, which follows bist_enable's level and not the controller's state
[[fault]]
name = "mask_clear_enable_level"
patch = "tests/faults/mask_clear_enable_level_eco3.patch"
fails = "bench"

# The bench's expected REVISION is written into its copy with the RTL's, so this copy is wrong in both
[[fault]]
name = "revision_stale"
patch = "tests/faults/revision_stale_eco3.patch"
fails = "bench"

# METAL CHECK
# The stage's own comparison with release 1.4's final layout: a shape on a frozen layer, a net outside the
# mapping and a moved cell each fail it.
[[fault]]
name = "metal_frozen_layer"
build = "python3 tests/faults/damage_def.py build/eco3/results/eco3_final.def route-top --net ingress_valid --layer M8"
command = "make -o build/eco3/results/eco3_final.def -o build/eco2/results/eco2_final.def eco3-check-metal"
says = "FAIL net ingress_valid changed shapes on frozen layers M8"
needs = ["build/eco3/results/eco3_final.def", "build/eco2/results/eco2_final.def"]

[[fault]]
name = "metal_net_outside_mapping"
build = "python3 tests/faults/damage_def.py build/eco3/results/eco3_final.def route-top --net ingress_valid --layer M3"
command = "make -o build/eco3/results/eco3_final.def -o build/eco2/results/eco2_final.def eco3-check-metal"
says = "FAIL net ingress_valid outside the mapping changed its wiring on M3"
needs = ["build/eco3/results/eco3_final.def", "build/eco2/results/eco2_final.def"]

[[fault]]
name = "metal_cell_moved"
build = "python3 tests/faults/damage_def.py build/eco3/results/eco3_final.def part-tie --bit 1"
command = "make -o build/eco3/results/eco3_final.def -o build/eco2/results/eco2_final.def eco3-check-metal"
says = "FAIL cell eco2_16 changed"
needs = ["build/eco3/results/eco3_final.def", "build/eco2/results/eco2_final.def"]

# NEW PATHS
# Twenty times the wire load on the new mask clear takes the paths through the spares below 100 ps of setup.
[[fault]]
name = "new_path_loaded"
build = "python3 tests/faults/load_net_spef.py build/eco3/results/eco3_final.spef --net eco3_mask_clear --factor 20"
command = "make -o build/eco3/results/eco3_final.odb -o build/eco3/results/eco3_final.spef eco3-new-paths"
says = "new paths: FAIL"
needs = ["build/eco3/results/eco3_final.odb", "build/eco3/results/eco3_final.spef"]

# REVISION TIE PAIRS
# Release 1.6's layout must read 4: release 1.4's layout in its place gives 2.
[[fault]]
name = "flip_not_made"
build = "cp build/eco2/results/eco2_final.def build/eco3/results/eco3_final.def"
command = "make -o build/eco3/results/eco3_final.def eco3-check-ties"
says = "where REVISION 4 gives"
needs = ["build/eco3/results/eco3_final.def", "build/eco2/results/eco2_final.def"]

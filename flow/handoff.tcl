# The view is written without the boundary driver, which would otherwise count into every arc.
set handoff_view 1
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/eag_$corner.spef

# VIEWS
write_timing_model -library_name eag_$corner $views/eag_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/eag.lef
  write_verilog $views/eag.v
}

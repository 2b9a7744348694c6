# The view is written without the boundary driver, which would otherwise count into every arc.
set handoff_view 1
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# PARASITICS
# Sign-off's extraction of this layout, so that the views hold the delays that sign-off timed
read_spef $views/eag_$corner.spef

# VIEWS
write_timing_model -library_name eag_$corner $views/eag_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/eag.lef

  # Fill and tap cells hold no logic and have no timing view, so the netlist leaves them out.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/eag.v
}

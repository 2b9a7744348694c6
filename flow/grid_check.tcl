source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# EMPTY GRID
# The cells that placement has yet to place leave the database, so that the
# macros, taps, pins and supply grid stand alone.
set removed 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "grid_check: $removed unplaced cells taken out, [llength [$block getInsts]] left"

# PIN ACCESS
pin_access

write_def $::env(OUTPUT_DEF)

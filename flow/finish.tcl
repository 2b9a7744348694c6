source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# FILL
# Every gap left in the rows takes a filler cell, so that the rows are
# continuous for the decks; each flavour's fillers go beside its own cells.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# SUPPLIES
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
report_design_area
report_cell_usage
check_antennas -report_file $reports/7_final_antennas.rpt

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
write_verilog [file rootname $::env(OUTPUT_DB)].v

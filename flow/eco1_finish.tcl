source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# FILL
# Each fill cell of the start layout goes back to its site unless a new cell
# covers it, and the gaps left beside the new cells take new fill.
set new_cells {}
set cell_file [open [file rootname $::env(START_DB)].cells]
foreach name [split [string trim [read $cell_file]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: new cell $name is not in the database"
  }
  set box [$inst getBBox]
  dict lappend new_cells [$box yMin] [list [$box xMin] [$box xMax]]
}
close $cell_file

set kept 0
set dropped 0
set fill_file [open $::env(FILL_LIST)]
while {[gets $fill_file line] >= 0} {
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set covered 0
  if {[dict exists $new_cells $y]} {
    foreach span [dict get $new_cells $y] {
      if {$x < [lindex $span 1] && $x1 > [lindex $span 0]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept
}
close $fill_file
puts "eco: $kept fill cells back in place, $dropped under new cells"

set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix [expr {[info exists ::env(FILL_PREFIX)] ? $::env(FILL_PREFIX) : {ECO1_FILLER_}}] $fillers
check_placement -verbose

# SUPPLIES
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
report_design_area
report_cell_usage
check_antennas -report_file $reports/[file rootname [file tail $::env(OUTPUT_DB)]]_antennas.rpt

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
write_verilog [file rootname $::env(OUTPUT_DB)].v

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# TOUCHED NETS
# Each net that the patch changed loses its wires and is marked for the
# incremental global route by taking one of its pins off and back on.
set touched {}
set net_file [open [file rootname $::env(START_DB)].nets]
foreach name [split [string trim [read $net_file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: touched net $name is not in the database"
  }
  lappend touched $net
}
close $net_file

global_route -start_incremental
set rerouted 0
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isDoNotTouch]} break
  }
  $iterm disconnect
  $iterm connect $net
}
puts "eco: [llength $touched] nets to route, $rerouted of them had wires"
global_route -end_incremental -congestion_report_file $reports/2_route_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/2_route_drc.rpt -verbose 1 {*}$::env(DETAILED_ROUTE_ARGS)
set markers 0
if {[file exists $reports/2_route_drc.rpt]} {
  set markers [llength [lsearch -all -regexp [split [read [open $reports/2_route_drc.rpt]] \n] {^\s*violation type}]]
}
puts "eco: $markers violations after detailed route"

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def

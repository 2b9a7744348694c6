source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# GLOBAL ROUTE
# The placed layout is routed globally as the route stage will route it, to
# judge the channel width by its congestion before any detailed routing.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion -verbose \
  -congestion_report_file $reports/trial_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1

# ROW BUSES
# The read bus leaves the banks' read registers for the lanes and the drain,
# and the write bus reaches the banks' data registers from the lanes. Each
# net joins the bus of its driver or of a load.
proc bus_nets {pattern side} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {($side eq "out" && [$iterm isOutputSignal]) || ($side eq "in" && [$iterm isInputSignal]
          && [[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] eq "D")} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict keys $nets]
}
set read_bus [bus_nets {g_bank*u_bank.read_reg*} out]
set write_bus [bus_nets {g_bank*u_bank.data_reg*} in]
foreach {name nets} [list read $read_bus write $write_bus] {
  set total 0.0
  set file $reports/trial_${name}_bus.txt
  report_wire_length -net [get_nets $nets] -global_route -file $file
  set handle [open $file]
  foreach line [lrange [split [read $handle] \n] 1 end] {
    if {[llength $line] >= 3 && [string is double -strict [lindex $line 2]]} {
      set total [expr {$total + [lindex $line 2]}]
    }
  }
  close $handle
  puts [format "trial: %s bus %d nets, %.0f um of global route" $name [llength $nets] $total]
}

# CONGESTION MAP
# The routes go to a file, from which scripts/congestion_map.py draws the map.
write_global_route_segments $::env(SEGMENT_FILE)
write_db $::env(OUTPUT_DB)

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set dbu [$block getDbUnitsPerMicron]

# PLACED TIMING
# The placed netlist with its scan flops and clock gates, at SS with the
# flow's constraints (OCV derates and uncertainty in), ideal clocks and
# parasitics estimated from the placement, before any tree or repair.
estimate_parasitics -placement
puts "trial: placed timing at SS, clocks ideal"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports/trial_worst.rpt

# Worst lane path (any endpoint inside a lane) and worst ingress path (from
# an ingress port or capture register), with each lane's worst slack.
set lane_worst {}
for {set lane 0} {$lane < 8} {incr lane} {
  set pins [get_pins -quiet "g_lane\\\[$lane\\\].u_lane.*/D"]
  if {[llength $pins] == 0} {
    error "trial: no lane $lane registers"
  }
  set path [lindex [find_timing_paths -path_delay max -scenes SS -from [all_registers] -to $pins -group_path_count 1] 0]
  set slack [get_property $path slack]
  lappend lane_worst $lane $slack
  puts [format "trial: lane %d worst setup slack %.1f ps, %s -> %s" $lane $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set worst_lane [lindex [lsort -real -stride 2 -index 1 $lane_worst] 0]
report_checks -path_delay max -scenes SS -from [all_registers] -to [get_pins "g_lane\\\[$worst_lane\\\].u_lane.*/D"] \
  -fields {slew capacitance fanout} -digits 1 > $reports/trial_lane.rpt
set ingress_starts [concat [get_ports ingress_*] [get_cells -quiet u_ingress.*]]
set path [lindex [find_timing_paths -path_delay max -scenes SS -from $ingress_starts -group_path_count 1] 0]
puts [format "trial: ingress worst setup slack %.1f ps, %s -> %s" [get_property $path slack] \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
report_checks -path_delay max -scenes SS -from $ingress_starts -fields {slew capacitance fanout} -digits 1 \
  > $reports/trial_ingress.rpt
report_checks -path_delay max -scenes SS -to [get_ports ingress_ready] -fields {slew capacitance fanout} -digits 1 \
  >> $reports/trial_ingress.rpt

# LANE REGIONS
# Each lane's bounding box over its cells, and the box of its recurrence loop
# (align, add, normalize and the forward select).
proc lane_box {lane pattern} {
  set xs {}
  set ys {}
  set prefix "g_lane\\\[$lane\\\].u_lane."
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string first $prefix $name] == 0 && [string match $pattern [string range $name [string length $prefix] end]]} {
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  lmap value [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] {expr {$value / double($::dbu)}}
}
for {set lane 0} {$lane < 8} {incr lane} {
  set box [lane_box $lane *]
  set loop {}
  foreach pattern {align_* add_* result_* operand_select*} {
    set part [lane_box $lane $pattern]
    if {$part eq ""} continue
    if {$loop eq ""} {
      set loop $part
    } else {
      set loop [list [expr {min([lindex $loop 0], [lindex $part 0])}] [expr {min([lindex $loop 1], [lindex $part 1])}] \
        [expr {max([lindex $loop 2], [lindex $part 2])}] [expr {max([lindex $loop 3], [lindex $part 3])}]]
    }
  }
  puts [format "trial: lane %d cells in x %.1f to %.1f, y %.1f to %.1f um; loop registers in x %.1f to %.1f, y %.1f to %.1f um" \
    $lane {*}[list [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]] \
    {*}[list [lindex $loop 0] [lindex $loop 2] [lindex $loop 1] [lindex $loop 3]]]
}

# PLACEMENT DENSITY
# The cells' share of the core outside the macros, and of the band below them.
set core [$block getCoreArea]
set cell_area 0.0
set band_area 0.0
set macro_area 0.0
set macro_bottom [$core yMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {double([$box dx]) * [$box dy]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_bottom [expr {min($macro_bottom, [$box yMin])}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $macro_bottom} {
    set band_area [expr {$band_area + double([$box dx]) * [$box dy]}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set band_core [expr {double([$core dx]) * ($macro_bottom - [$core yMin])}]
puts [format "trial: cells %.0f um2, %.1f%% of the core outside the macros; the band below the macros %.1f um high, %.1f%% filled" \
  [expr {$cell_area / $dbu / $dbu}] [expr {100.0 * $cell_area / ($core_area - $macro_area)}] \
  [expr {($macro_bottom - [$core yMin]) / double($dbu)}] [expr {100.0 * $band_area / $band_core}]]

# GLOBAL ROUTE
# Routed globally as the route stage routes it, for the overflow and the
# congestion map, and timed again on the global routes.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion -verbose \
  -congestion_report_file $reports/trial_congestion.rpt
estimate_parasitics -global_routing
puts "trial: timing at SS on global routes, clocks ideal"
report_worst_slack -max -digits 1
report_tns -max -digits 1
write_global_route_segments $::env(SEGMENT_FILE)
write_db $::env(OUTPUT_DB)

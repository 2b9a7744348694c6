source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# CLOCK TREE
# The trial times the placed netlist with the tree built as the flow builds
# it, before any repair, so that the paths that miss show what the
# implementation must close.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -sink_clustering_max_diameter 25 \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  {*}$::env(CTS_ARGS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

# PATH CLASSES
# Each endpoint's worst path goes to the first class that its end or start
# matches; the lane loop is split by the stage that it ends in. The flow's
# constraints leave scan_en free, and sign-off holds it in func and bist.
proc path_class {start end start_clock end_clock} {
  if {$start_clock eq "" || $end_clock eq ""} {
    return "unclocked port (reset)"
  }
  if {$start_clock ne $end_clock} {
    return "APB crossing"
  }
  if {$start eq "scan_en" || $start eq "test_mode"} {
    return "scan enable (flow only)"
  }
  foreach {pattern class} {
    *u_lane.align_* "lane loop: forward and align"
    *u_lane.add_* "lane loop: add"
    *u_lane.result_* "lane loop: normalize"
  } {
    if {[string match $pattern $end]} {
      return $class
    }
  }
  foreach name [list $start $end] {
    if {[string match *u_macro* $name]} {
      return "macro"
    }
  }
  foreach name [list $start $end] {
    if {[string match ingress_* $name] || [string match u_ingress* $name]} {
      return "ingress"
    }
    if {[string match egress_* $name] || [string match u_egress* $name]} {
      return "egress"
    }
    if {[string match u_apb* $name] || [string match u_link* $name] || [string match p* $name]} {
      return "APB crossing"
    }
  }
  if {[string match *u_lane.* $end]} {
    return "lane, other stages"
  }
  return "other"
}

# A reset port has no clock, and its paths to the reset stages come within
# the window once they are long.
proc clock_name {clock} {
  if {$clock eq ""} {
    return ""
  }
  return [get_full_name $clock]
}

set window 150
set paths [find_timing_paths -path_delay max -scenes SS -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $window -sort_by_slack]
set failing [dict create]
set worst [dict create]
set stages [dict create]
set misses {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set start_clock [clock_name [get_property $path startpoint_clock]]
  set end_clock [clock_name [get_property $path endpoint_clock]]
  set class [path_class $start $end $start_clock $end_clock]
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
  }
  dict incr failing $class [expr {$slack < 0}]
  if {$slack < 0} {
    lappend misses [format "%8.1f  %-24s %s -> %s" $slack $class $start $end]
  }
  if {[regexp {g_lane\[(\d+)\]\.u_lane} $end -> lane] && [string match "lane loop*" $class]} {
    set key [list $class $lane]
    if {![dict exists $stages $key] || $slack < [dict get $stages $key]} {
      dict set stages $key $slack
    }
  }
}

set report [open $reports/trial_classes.rpt w]
puts $report [format "%-32s %8s %12s" class failing "worst (ps)"]
dict for {class slack} $worst {
  puts $report [format "%-32s %8d %12.1f" $class [dict get $failing $class] $slack]
}
puts $report ""
puts $report "Worst slack of each lane loop stage (ps), endpoints within $window ps"
puts $report [format "%-32s %s" stage [join {0 1 2 3 4 5 6 7} "       "]]
foreach class {"lane loop: forward and align" "lane loop: add" "lane loop: normalize"} {
  set row [format "%-32s" $class]
  for {set lane 0} {$lane < 8} {incr lane} {
    if {[dict exists $stages [list $class $lane]]} {
      append row [format " %7.1f" [dict get $stages [list $class $lane]]]
    } else {
      append row [format " %7s" ">$window"]
    }
  }
  puts $report $row
}
puts $report ""
puts $report "Failing endpoints"
foreach line [lsort -real -index 0 $misses] {
  puts $report $line
}
close $report
puts [read [open $reports/trial_classes.rpt]]

report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports/trial_worst.rpt

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set patch_db [file rootname $::env(PATCH_DB)]

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(OUTPUT_DB)]_before.spef
read_spef [file rootname $::env(OUTPUT_DB)]_before.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# NEW PATHS ONLY
# Start cells and the nets between them are held, so the repair can only
# size and buffer what the patch added.
set new_cells {}
set cell_file [open $patch_db.cells]
foreach name [split [string trim [read $cell_file]] \n] {
  dict set new_cells $name 1
}
close $cell_file
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set new 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_cells [[$iterm getInst] getName]]} {
      set new 1
      break
    }
  }
  if {!$new} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco: [llength $held_cells] start cells and [llength $held_nets] start nets held"

# Hold counts as missed below hold_margin, as in the release 1.0 ECO: the
# sign-off extraction reads a few ps less hold than this one.
set hold_margin 13
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 -digits 1 -format end \
  > $reports/3_repair_hold_before.rpt

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 40
repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_ARGS)

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $name
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $added] cells added by the repair, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/3_repair_congestion.rpt
detailed_route -output_drc $reports/3_repair_drc.rpt -verbose 1 {*}$::env(DETAILED_ROUTE_ARGS)
check_placement -verbose

# The held flags belong to this stage alone.
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

set cell_file [open [file rootname $::env(OUTPUT_DB)].cells w]
puts $cell_file [join [concat [dict keys $new_cells] $added] \n]
close $cell_file
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def

# REPORTS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(OUTPUT_DB)].spef
read_spef [file rootname $::env(OUTPUT_DB)].spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes SS -to [get_ports ingress_ready] -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/3_repair_ingress_ready.rpt
report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/3_repair_worst.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/3_repair_hold.rpt

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

set reports $::env(REPORTS_DIR)

# FIRST GLOBAL PLACEMENT
# A quick placement without timing gives the flop locations for the chains.
global_placement -density $::env(PLACE_DENSITY)

# SCAN CHAINS
stitch_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_SYNC_FIRST_STAGES)

# PINS
# A layout whose pins all come locked from its floorplan sets PLACE_PINS to 0,
# so that the pin placer is never called.
if {![info exists ::env(PLACE_PINS)] || $::env(PLACE_PINS)} {
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# REPAIR AND DETAILED PLACEMENT
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# A layout's own placement steps (PLACE_STEPS), run on the legal placement
if {[info exists ::env(PLACE_STEPS)]} {
  foreach steps $::env(PLACE_STEPS) {
    source $steps
  }
}

# New buffers and scan cells take their supplies.
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > $reports/3_place_worst.rpt
report_checks -path_delay max -scenes SS -to [get_ports ingress_ready] \
  -fields {slew capacitance fanout} -digits 1 > $reports/3_place_ingress_ready.rpt

# The reset forces ingress_ready low through the same gate, so the ready
# register's own path is reported apart.
set ready_starts {}
foreach cell [all_registers -clock clk -cells] {
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [get_full_name $cell]]} {
      set excluded 1
    }
  }
  if {!$excluded} {
    lappend ready_starts $cell
  }
}
report_checks -path_delay max -scenes SS -from $ready_starts -to [get_ports ingress_ready] \
  -fields {slew capacitance fanout} -digits 1 >> $reports/3_place_ingress_ready.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $reports/3_place_hold.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def

# CONGESTION
# Global routing on the placed design, for its overflow; the result is not kept.
global_route -allow_congestion -verbose

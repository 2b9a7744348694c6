source [file join [file dirname [info script]] setup.tcl]

set failures {}

# CONSTRAINTS THAT MATCH NOTHING
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|does nothing|matches nothing|no such} $line]} {
    lappend failures "constraint: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
# The timer lists endpoints that no clock reaches. One bounded only by a set_max_delay, such as the
# first stage of the bist_enable synchronizer, still reports a slack and passes.
with_output_to_variable listing {check_setup -verbose -unconstrained_endpoints}
set listed 0
foreach line [split $listing "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listed 1
    continue
  }
  if {!$listed || ![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] == 0} {
    lappend failures "unconstrained: $name (not found)"
    continue
  }
  with_output_to_variable path {report_checks -to $pins -path_delay max}
  if {![regexp {slack} $path]} {
    lappend failures "unconstrained: $name"
  }
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro: [$inst getName] leaves the die"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro: [$inst getName] is [$inst getOrient], not R0 or MY"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}
if {[llength $macros] != 8} {
  lappend failures "macro: [llength $macros] macros, 8 expected"
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macro: [$first getName] overlaps [$second getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "supply: [expr {$open_supplies - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
  with_output_to_variable grid {check_power_grid -net $net}
  if {![regexp "All shapes on net $net are connected" $grid]} {
    lappend failures "supply: $net grid is not in one piece"
  }
}

# VERDICT
foreach failure $failures {
  puts "GATE FAIL $failure"
}
if {[llength $failures] > 0} {
  error "gates: [llength $failures] failures"
}
puts "GATE PASS constraints, endpoints, [llength $macros] macros and supplies"

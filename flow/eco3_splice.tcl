source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reports $::env(REPORTS_DIR)
set output [file rootname $::env(OUTPUT_DB)]

# START CELLS
set cells {}
foreach inst [$block getInsts] {
  lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

set mapped {}
set net_file [open [file rootname $::env(START_DB)].nets]
foreach name [split [string trim [read $net_file]] \n] {
  dict set mapped $name 0
}
close $net_file

# SPLICE
# Each mapped net takes the wire routed in the scratch database, step by step.
# A junction names the step it branches from by its id in the scratch wire,
# so each step's new id is kept under its old one. A joined net's old wire is
# replaced too, since the scratch wire holds it with the new branch.
proc find_via {name} {
  set via [$::tech findVia $name]
  if {$via eq "NULL"} {
    set via [$::block findVia $name]
  }
  if {$via eq "NULL"} {
    error "eco: via $name is not in the patched database"
  }
  return $via
}

set encoder [odb::dbWireEncoder]
set net ""
set wire_file [open $::env(ROUTED_WIRES)]
while {[gets $wire_file line] >= 0} {
  set values [lassign $line step]
  switch $step {
    net {
      if {$net ne ""} {
        $encoder end
      }
      set name [lindex $values 0]
      if {![dict exists $mapped $name]} {
        error "eco: the scratch route holds $name, which the mapping does not route"
      }
      dict set mapped $name 1
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $encoder begin [odb::dbWire_create $net]
      set junctions {}
    }
    path - short - virtual {
      lassign $values layer type
      $encoder newPath [$tech findLayer $layer] $type
    }
    junction {
      lassign $values junction type
      $encoder newPath [dict get $junctions $junction] $type
    }
    point {
      lassign $values junction x y
      dict set junctions $junction [$encoder addPoint $x $y]
    }
    point_ext {
      lassign $values junction x y extension
      dict set junctions $junction [$encoder addPoint $x $y $extension]
    }
    via {
      lassign $values junction name
      dict set junctions $junction [$encoder addVia [find_via $name]]
    }
    tech_via {
      lassign $values junction name
      dict set junctions $junction [$encoder addTechVia [find_via $name]]
    }
    rect {
      $encoder addRect {*}$values
    }
    default {
      error "eco: unknown step in the routed wires: $line"
    }
  }
}
if {$net ne ""} {
  $encoder end
}
close $wire_file
dict for {name done} $mapped {
  if {!$done} {
    error "eco: the scratch route left $name out"
  }
  puts "eco: [format %-18s $name] [format %7.2f [expr {[[[$block findNet $name] getWire] getLength] / 1000.0}]] um"
}

# CELLS KEPT
set after {}
foreach inst [$block getInsts] {
  lappend after [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
if {$after ne $cells} {
  error "eco: the cells changed"
}

# CHECKS
# The whole layout is checked, not the mapped nets alone.
detailed_route -check_only -output_drc $reports/[file tail $output]_drc.rpt -verbose 1
set drc_file [open $reports/[file tail $output]_drc.rpt]
set markers [llength [lsearch -all -regexp [split [read $drc_file] \n] {^\s*violation type}]]
close $drc_file
puts "eco: $markers violations in the spliced layout"
if {$markers > 0} {
  error "eco: $markers violations in the spliced layout"
}
set faults [check_wiring]
if {$faults > 0} {
  error "eco: the spliced layout has $faults wiring faults"
}
set antenna_nets [check_antennas -report_file $reports/[file tail $output]_antennas.rpt]
if {$antenna_nets > 0} {
  error "eco: $antenna_nets nets break the antenna rules"
}

write_db $::env(OUTPUT_DB)
write_def $output.def
write_verilog $output.v

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $output.spef

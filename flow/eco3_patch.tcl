source [file join [file dirname [info script]] setup.tcl]

# The router's interpreter has no package path of its own, so tclsh's is taken to find tcllib.
lappend auto_path {*}[exec tclsh << {puts $auto_path}]
package require json

set block [ord::get_db_block]
set output [file rootname $::env(OUTPUT_DB)]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name is not in the start database"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is not in the database"
  }
  return $net
}

proc pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lsort $names
}

proc move_pin {iterm from to} {
  if {[$iterm getNet] ne $from} {
    error "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on [$from getName]"
  }
  $iterm disconnect
  $iterm connect $to
}

# MAPPING
set mapping_file [open $::env(ECO_MAPPING)]
set mapping [json::json2dict [read $mapping_file]]
close $mapping_file

# START CELLS
set cells {}
foreach inst [$block getInsts] {
  lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

# CUT NETS
# Every load of a cut net must be one that the mapping lists, or the new term
# would reach a register that it must not.
set touched {}
foreach cut [dict get $mapping cuts] {
  set net [find_net [dict get $cut net]]
  set listed {}
  foreach load [dict get $cut loads] {
    lappend listed "[dict get $load inst]/[dict get $load pin]"
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[lsort $found] ne [lsort $listed] || [llength [$net getBTerms]] > 0} {
    error "eco: the loads of [$net getName] are [lsort $found], the mapping lists [lsort $listed]"
  }
  lappend touched [$net getName]
}

# NEW NETS
# A term without a net of its own only joins a spare input, as in the
# rehearsal.
foreach term [dict get $mapping terms] {
  if {![dict exists $term net]} continue
  set name [dict get $term net]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: new net $name is already in the database"
  }
  odb::dbNet_create $block $name
  lappend touched $name
}
foreach name [dict get $mapping joined] {
  find_net $name
  lappend touched $name
}

# SPARE CELLS
# Each input leaves its cluster's tie net for the mapped net, and the output
# drives the term's net.
set marked {}
foreach term [dict get $mapping terms] {
  set inst [find_inst [dict get $term cell]]
  set master [[$inst getMaster] getName]
  if {![string match [dict get $term kind]x* $master]} {
    error "eco: [$inst getName] is a $master, not a [dict get $term kind]"
  }
  set tie [find_net spare_[dict get $term cluster]_low]
  dict for {pin name} [dict get $term inputs] {
    move_pin [$inst findITerm $pin] $tie [find_net $name]
  }
  lappend marked [$inst getName]
  if {![dict exists $term net]} {
    puts "eco: [$inst getName] ($master) takes [dict values [dict get $term inputs]]"
    continue
  }
  set output_pin [$inst findITerm [dict get $term output]]
  if {[$output_pin getNet] ne "NULL"} {
    error "eco: [$inst getName]/[dict get $term output] is already connected"
  }
  $output_pin connect [find_net [dict get $term net]]
  puts "eco: [$inst getName] ($master) drives [dict get $term net] from [dict values [dict get $term inputs]]"
}
foreach name [dict get $mapping tie_nets] {
  lappend touched $name
}

# LOADS MOVED
foreach cut [dict get $mapping cuts] {
  set from [find_net [dict get $cut net]]
  set to [find_net [dict get $cut to]]
  foreach load [dict get $cut loads] {
    move_pin [[find_inst [dict get $load inst]] findITerm [dict get $load pin]] $from $to
    lappend marked [dict get $load inst]
  }
  puts "eco: [llength [dict get $cut loads]] loads moved from [$from getName] to [$to getName]"
}

# REVISION
# Each bit net leaves its tie cell for the other cell of the pair, as in the
# rehearsal.
foreach tie [dict get $mapping ties] {
  set net [find_net [dict get $tie net]]
  set from_inst [find_inst [dict get $tie from]]
  set to_inst [find_inst [dict get $tie to]]
  set from [$from_inst getFirstOutput]
  set to [$to_inst getFirstOutput]
  if {[$from getNet] ne $net || [$to getNet] ne "NULL"} {
    error "eco: [$net getName] is not on [$from_inst getName] alone"
  }
  $from disconnect
  $to connect $net
  lappend marked [$from_inst getName] [$to_inst getName]
  lappend touched [$net getName]
  puts "eco: REVISION bit [dict get $tie bit] moved from [$from_inst getName] to [$to_inst getName]"
}

# OLD WIRES
# A cut net, a tie net or a bit net loses its wires, since they reach pins
# that are no longer its own. A joined net keeps its wires and gains a branch
# to the spare input. The route stage draws the wiring in a scratch database
# and splices it in.
set touched [lsort -unique $touched]
foreach name $touched {
  set net [find_net $name]
  if {$name ni [dict get $mapping joined] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to route: $touched"

# CELLS KEPT
set after {}
foreach inst [$block getInsts] {
  lappend after [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
if {$after ne $cells} {
  error "eco: the cells changed"
}

# CHANGED AREA
# The cells that the change wires, with the drivers of the nets it cuts and
# joins, for the layout picture.
foreach name [concat [dict get $mapping joined] [lmap cut [dict get $mapping cuts] {dict get $cut net}]] {
  set driver [[find_net $name] getFirstOutput]
  if {$driver ne "NULL"} {
    lappend marked [[$driver getInst] getName]
  }
}
set marked [lsort -unique $marked]
set xs {}
set ys {}
foreach name $marked {
  set box [[find_inst $name] getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set margin [ord::microns_to_dbu 5]
set area [list [expr {[lindex $xs 0] - $margin}] [expr {[lindex $ys 0] - $margin}] \
  [expr {[lindex $xs end] + $margin}] [expr {[lindex $ys end] + $margin}]]

set net_file [open $output.nets w]
puts $net_file [join $touched \n]
close $net_file
set cell_file [open $output.cells w]
puts $cell_file [join $marked \n]
close $cell_file
set area_file [open $output.area w]
puts $area_file [lmap value $area {ord::dbu_to_microns $value}]
close $area_file
foreach name $touched {
  puts "eco: [format %-18s $name] [pin_names [find_net $name]]"
}

write_db $::env(OUTPUT_DB)
write_def $output.def
write_verilog $output.v

source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set prefix eco1_

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco: instance $name is not in the start database"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [escaped $name]]
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# START CELLS
# Every start cell is kept with its master and place, so that the stage can
# show at its end that none of them moved.
set start_cells {}
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    continue
  }
  dict set start_cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
}

# FILL
# Fill cells are taken out for the new cells to be placed, and the finishing
# stage puts each one back unless a new cell now covers its site.
set fill_file [open [file rootname $::env(OUTPUT_DB)].fillers w]
foreach filler $fillers {
  puts $fill_file $filler
}
close $fill_file
foreach filler $fillers {
  odb::dbInst_destroy [$block findInst [lindex $filler 0]]
}
puts "eco: [llength $fillers] fill cells taken out"

# NETLIST PATCH
set new_cells {}
set copies {}
set clocks {}
set scan_groups {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set fields [regexp -all -inline {\S+} $line]
  lassign $fields kind name pin net
  switch $kind {
    cell {
      set master [$db findMaster $pin]
      if {$master eq "NULL"} {
        error "eco: no master $pin for $name"
      }
      set inst [odb::dbInst_create $block $master [escaped $name]]
      dict set new_cells [$inst getName] $inst
    }
    pin {
      set target [find_net $net]
      if {$target eq "NULL"} {
        if {![string match $prefix* $net]} {
          error "eco: net $net is not in the start database"
        }
        set target [odb::dbNet_create $block $net]
      }
      [[find_inst $name] findITerm $pin] connect $target
    }
    copy {
      set root [find_net $net]
      if {$root eq "NULL"} {
        error "eco: net $net is not in the start database"
      }
      lappend copies [list [find_inst $name] $pin $root]
    }
    clock {
      lappend clocks [list [find_inst $name] $pin $net]
    }
    scan {
      dict lappend scan_groups $pin [find_inst $name]
    }
    reconnect {
      set iterm [[find_inst $name] findITerm $pin]
      set target [find_net $net]
      if {$target eq "NULL"} {
        error "eco: the patch never drives $net"
      }
      $iterm disconnect
      $iterm connect $target
      puts "eco: $name/$pin moved to $net"
    }
    default {
      error "eco: unknown patch line: $line"
    }
  }
}
close $patch
puts "eco: [dict size $new_cells] cells from the patch"

# PLACEMENT TARGETS
# Each new cell goes to the mean of the start pins that it connects to, and a
# cell with only new neighbours to the mean of theirs, repeated until the
# places settle. A register follows its data input alone, so that the stall
# sample stays by the ingress pins. Clock, scan and copied nets come later and
# pull nothing.
set registers {}
dict for {group members} $scan_groups {
  foreach inst $members {
    dict set registers [$inst getName] $group
  }
}
set anchors {}
set links {}
dict for {name inst} $new_cells {
  set points {}
  set neighbours {}
  foreach iterm [$inst getITerms] {
    if {[dict exists $registers $name] && [[$iterm getMTerm] getName] ne "D"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $new_cells [$other_inst getName]]} {
        lappend neighbours $other_inst
      } elseif {[$other_inst isPlaced]} {
        lappend points [center $other_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  dict set anchors $name $points
  dict set links $name $neighbours
}

set core [$block getCoreArea]
set places {}
dict for {name inst} $new_cells {
  dict set places $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 50} {incr round} {
  set next {}
  dict for {name inst} $new_cells {
    set points [dict get $anchors $name]
    foreach other [dict get $links $name] {
      lappend points [dict get $places [$other getName]]
    }
    if {[llength $points] == 0} {
      dict set next $name [dict get $places $name]
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  set places $next
}
dict for {name inst} $new_cells {
  lassign [dict get $places $name] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}

# SPARE CELLS
# One cluster in each 40 um tile of the core that has a quarter of its area
# outside the macros, at the free point nearest the tile's centre. Every input
# is tied low and every output left open, so the cluster does nothing until a
# metal fix reconnects it.
set tile [ord::microns_to_dbu 40]
set halo [ord::microns_to_dbu 2]
set step [ord::microns_to_dbu 1]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
proc in_macro {x y} {
  foreach box $::macros {
    if {$x > [$box xMin] - $::halo && $x < [$box xMax] + $::halo && $y > [$box yMin] - $::halo && $y < [$box yMax] + $::halo} {
      return 1
    }
  }
  return 0
}
set spare_kinds {
  flop_0 SDFHx1_ASAP7_75t_R
  flop_1 SDFHx1_ASAP7_75t_R
  nand NAND2x1_ASAP7_75t_R
  nor NOR2x1_ASAP7_75t_R
  inv_0 INVx1_ASAP7_75t_R
  inv_1 INVx1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  buffer_0 BUFx2_ASAP7_75t_R
  buffer_1 BUFx2_ASAP7_75t_R
}
set clusters 0
for {set x0 [$core xMin]} {$x0 < [$core xMax]} {incr x0 $tile} {
  for {set y0 [$core yMin]} {$y0 < [$core yMax]} {incr y0 $tile} {
    set x1 [expr {min($x0 + $tile, [$core xMax])}]
    set y1 [expr {min($y0 + $tile, [$core yMax])}]
    set free 0
    set total 0
    set best {}
    set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
      for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
        incr total
        if {[in_macro $x $y]} continue
        incr free
        if {$best eq "" || [distance [list $x $y] $centre] < [distance $best $centre]} {
          set best [list $x $y]
        }
      }
    }
    if {$free * 4 < $tile / $step * $tile / $step} continue
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${clusters}_tie_low]
    set low [odb::dbNet_create $block spare_${clusters}_low]
    [$tie findITerm L] connect $low
    set members [list $tie]
    foreach {kind master_name} $spare_kinds {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${clusters}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $low
        }
      }
      lappend members $inst
    }
    foreach inst $members {
      $inst setLocation {*}$best
      $inst setOrient R0
      $inst setPlacementStatus PLACED
      dict set new_cells [$inst getName] $inst
    }
    incr clusters
  }
}
puts "eco: $clusters spare clusters"

# LEGALIZATION
# Start cells are locked, so only the new cells move, into the free sites
# nearest their targets.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CLOCKS
# A new register hangs on the nearest leaf of its clock that no clock gate
# feeds, a net that drives register clocks alone. The ready register's leaf is
# left out, so that its slew and the port budget of ingress_ready stay as
# signed off.
proc clock_leaves {port} {
  set leaves {}
  set queue [list [[$::block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set flops 0
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CLKBUF|HB)} $master]} {
        incr others
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      } else {
        incr others
      }
    }
    if {$flops > 0 && $others == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The distance from a cell to a net is that to the nearest other pin on it.
proc net_distance {net inst} {
  set best ""
  set here [center $inst]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set far [distance [center [$iterm getInst]] $here]
    if {$best eq "" || $far < $best} {
      set best $far
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set far [distance [list [$box xMin] [$box yMin]] $here]
    if {$best eq "" || $far < $best} {
      set best $far
    }
  }
  return $best
}

#
# A leaf takes new registers up to 30% of its own, at least three, so that
# no leaf's delay, slew or skew moves much; the others go to the next
# nearest leaf.
set ready_leaf [[[find_inst u_ingress.ready_reg\$_SDFF_PP0_] findITerm CLK] getNet]
set leaf_loads {}
set room {}
set added_to {}
foreach entry $clocks {
  lassign $entry inst pin port
  if {![dict exists $leaf_loads $port]} {
    dict set leaf_loads $port [clock_leaves $port]
    foreach net [dict get $leaf_loads $port] {
      dict set room [$net getName] [expr {max(3, int(ceil(0.3 * ([llength [$net getITerms]] - 1))))}]
    }
  }
  set best ""
  foreach net [dict get $leaf_loads $port] {
    if {$net eq $ready_leaf || [dict get $room [$net getName]] == 0} continue
    set here [net_distance $net $inst]
    if {$best eq "" || $here < $best_distance} {
      set best $net
      set best_distance $here
    }
  }
  if {$best eq ""} {
    error "eco: no leaf of $port for [$inst getName]"
  }
  [$inst findITerm $pin] connect $best
  dict incr room [$best getName] -1
  dict incr added_to [$best getName]
}
dict for {leaf count} $added_to {
  puts "eco: $count registers on $leaf"
}
puts "eco: [llength $clocks] registers on clock leaves"

# BUFFERED COPIES
# A new load joins the copy of its net, through buffers only, with a pin
# nearest to it.
proc copies_of {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}
proc nearest_copy {root inst} {
  set best ""
  foreach net [copies_of $root] {
    set here [net_distance $net $inst]
    if {$here eq ""} continue
    if {$best eq "" || $here < $best_distance} {
      set best $net
      set best_distance $here
    }
  }
  return $best
}
foreach entry $copies {
  lassign $entry inst pin root
  [$inst findITerm $pin] connect [nearest_copy $root $inst]
}

# SCAN
# Each group of new registers joins a chain of its clock after the start flop
# nearest to the group, whose output feeds the next scan input directly. The
# group is ordered nearest first from that flop.
set scan_enable [[$block findBTerm scan_en] getNet]
set clock_of {}
foreach entry $clocks {
  lassign $entry inst pin port
  dict set clock_of [$inst getName] $port
}
set chained 0
dict for {group members} $scan_groups {
  set port [dict get $clock_of [[lindex $members 0] getName]]
  set leaves [dict get $leaf_loads $port]
  set x 0
  set y 0
  foreach inst $members {
    lassign [center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set middle [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]

  set best ""
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $new_cells [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      set output [$inst findITerm QN]
      set next {}
      foreach load [[$output getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "SI"} {
          lappend next $load
        }
      }
      if {[llength $next] != 1} continue
      set here [distance [center $inst] $middle]
      if {$best eq "" || $here < $best_distance} {
        set best $inst
        set best_next [lindex $next 0]
        set best_distance $here
      }
    }
  }
  if {$best eq ""} {
    error "eco: no chain flop of $port near group $group"
  }

  set order {}
  set left $members
  set point [center $best]
  while {[llength $left]} {
    set pick 0
    for {set index 1} {$index < [llength $left]} {incr index} {
      if {[distance [center [lindex $left $index]] $point] < [distance [center [lindex $left $pick]] $point]} {
        set pick $index
      }
    }
    lappend order [lindex $left $pick]
    set point [center [lindex $left $pick]]
    set left [lreplace $left $pick $pick]
  }

  set previous [[$best findITerm QN] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect [nearest_copy $scan_enable $inst]
    set previous [[$inst findITerm QN] getNet]
    incr chained
  }
  $best_next disconnect
  $best_next connect $previous
  puts "eco: group $group of [llength $order] after [$best getName], before [[$best_next getInst] getName]"
}
puts "eco: $chained registers stitched"

# START CELLS KEPT
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    puts "eco: start cell $name moved or changed"
    incr moved
  }
}
if {$moved > 0} {
  error "eco: $moved start cells moved"
}

# UNCONNECTED INPUTS
set open 0
dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    if {([$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK") && [$iterm getNet] eq "NULL"} {
      puts "eco: $name/[[$iterm getMTerm] getName] is open"
      incr open
    }
  }
}
if {$open > 0} {
  error "eco: $open new inputs are open"
}

# TOUCHED NETS
# The routing stage routes again every net that a new cell joined or a
# reconnected pin left, and these are the same nets.
set touched {}
dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set net_file [open [file rootname $::env(OUTPUT_DB)].nets w]
puts $net_file [join [dict keys $touched] \n]
close $net_file
set cell_file [open [file rootname $::env(OUTPUT_DB)].cells w]
puts $cell_file [join [dict keys $new_cells] \n]
close $cell_file

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
puts "eco: [dict size $new_cells] cells added, [dict size $touched] nets touched"

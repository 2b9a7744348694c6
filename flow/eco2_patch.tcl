source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set prefix eco2_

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
set ties {}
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
    tie {
      lappend ties $name $pin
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

# TIE PAIRS
# Each REVISION bit gets a TIEHI and a TIELO, and its net goes on the one that
# gives the release's value. The other output stays open for a metal fix.
set pairs {}
foreach {name value} $ties {
  set net [find_net $name]
  if {$net eq "NULL"} {
    error "eco: the patch never reads tie net $name"
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    error "eco: tie net $name has [llength $loads] loads, not one"
  }
  set high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] ${name}_high]
  set low [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${name}_low]
  if {$value} {
    [$high findITerm H] connect $net
    lappend pairs [list [[lindex $loads 0] getInst] $high $low]
  } else {
    [$low findITerm L] connect $net
    lappend pairs [list [[lindex $loads 0] getInst] $low $high]
  }
  foreach inst [list $high $low] {
    dict set new_cells [$inst getName] $inst
  }
  puts "eco: $name on its [expr {$value ? {TIEHI} : {TIELO}}]"
}

# PLACEMENT TARGETS
# Each new cell goes to the mean of the start pins that it connects to, and a
# cell with only new neighbours to the mean of theirs, repeated until the
# places settle. Tie cells pull nothing.
set tie_cells {}
foreach pair $pairs {
  foreach inst [lrange $pair 1 2] {
    dict set tie_cells [$inst getName] 1
  }
}
set anchors {}
set links {}
dict for {name inst} $new_cells {
  if {[dict exists $tie_cells $name]} continue
  set points {}
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [dict exists $tie_cells [$other_inst getName]]} continue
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
foreach name [dict keys $anchors] {
  dict set places $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 50} {incr round} {
  set next {}
  foreach name [dict keys $anchors] {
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

# FREE SITES
# Rows are read as lists of occupied spans. Macros and their halo count as
# occupied, so a hand-placed group never lands where the placer could not.
set site [ord::microns_to_dbu 0.054]
set halo [ord::microns_to_dbu 2]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
}
set row_base [lindex [lsort -integer [dict keys $rows]] 0]
set row_height [expr {[lindex [dict get $rows $row_base] 3] - $row_base}]
set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  set first [expr {$row_base + (([$box yMin] - $grow - $row_base) / $row_height) * $row_height}]
  for {set y $first} {$y < [$box yMax] + $grow} {incr y $row_height} {
    if {![dict exists $rows $y] || $y + $row_height <= [$box yMin] - $grow} continue
    dict lappend occupied $y [list [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}]]
  }
}

proc free_span {x y width} {
  set best ""
  dict for {row_y row} $::rows {
    if {abs($row_y - $y) > [ord::microns_to_dbu 10]} continue
    lassign $row row_x0 row_x1
    set spans [lsort -integer -index 0 [expr {[dict exists $::occupied $row_y] ? [dict get $::occupied $row_y] : {}}]]
    set start $row_x0
    foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
      set stop [lindex $span 0]
      if {$stop - $start >= $width} {
        set left [expr {$start + ($::site - ($start - $row_x0) % $::site) % $::site}]
        set right [expr {$stop - $width - ($stop - $width - $row_x0) % $::site}]
        if {$right >= $left} {
          set want [expr {$x - $width / 2}]
          set here [expr {min(max($want, $left), $right)}]
          set here [expr {$here - ($here - $row_x0) % $::site}]
          if {$here < $left} {
            set here $left
          }
          set cost [expr {abs($here + $width / 2 - $x) + abs($row_y - $y)}]
          if {$best eq "" || $cost < [lindex $best 2]} {
            set best [list $here $row_y $cost]
          }
        }
      }
      set start [expr {max($start, [lindex $span 1])}]
    }
  }
  return $best
}

# GATES WITH THEIR PAIRS
# The gate that takes a bit and its two tie cells go side by side in one row,
# the used cell outermost, so the bit net's M2 passes over the open output and
# a flip needs only V1 and M2.
foreach pair $pairs {
  lassign $pair gate used spare
  lassign [dict get $places [$gate getName]] x y
  set tie_width [[$used getMaster] getWidth]
  set width [expr {[[$gate getMaster] getWidth] + 2 * $tie_width}]
  set span [free_span $x $y $width]
  if {$span eq ""} {
    error "eco: no free span for [$gate getName] and its tie cells"
  }
  lassign $span left row_y
  set orient [lindex [dict get $rows $row_y] 2]
  set gate_x [expr {$left + 2 * $tie_width}]
  set spare_x [expr {$left + $tie_width}]
  set used_x $left
  if {$x < $left + $width / 2} {
    set gate_x $left
    set spare_x [expr {$left + [[$gate getMaster] getWidth]}]
    set used_x [expr {$spare_x + $tie_width}]
  }
  foreach {inst inst_x} [list $gate $gate_x $spare $spare_x $used $used_x] {
    $inst setOrient $orient
    $inst setLocation $inst_x $row_y
    $inst setPlacementStatus LOCKED
  }
  dict lappend occupied $row_y [list $left [expr {$left + $width}]]
  puts "eco: [$gate getName] with [$used getName] and [$spare getName] at [ord::dbu_to_microns $left] [ord::dbu_to_microns $row_y]"
}

dict for {name inst} $new_cells {
  if {[$inst isPlaced]} continue
  lassign [dict get $places $name] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}

# SPARE CELLS
# One cluster in each 40 um tile of the core that has a quarter of its area
# outside the macros, at the free point nearest the tile's centre. Every input
# is tied low and every output left open.
set tile [ord::microns_to_dbu 40]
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
set squares {}
for {set x0 [$core xMin]} {$x0 < [$core xMax]} {incr x0 $tile} {
  for {set y0 [$core yMin]} {$y0 < [$core yMax]} {incr y0 $tile} {
    set x1 [expr {min($x0 + $tile, [$core xMax])}]
    set y1 [expr {min($y0 + $tile, [$core yMax])}]
    set free 0
    set best {}
    set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
      for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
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
    dict set squares $clusters [list $x0 $y0 $x1 $y1]
    incr clusters
  }
}
puts "eco: $clusters spare clusters"

# LEGALIZATION
# Start cells and the hand-placed groups are locked, so only the other new
# cells move, into the free sites nearest their targets.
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
foreach pair $pairs {
  foreach inst $pair {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# A cluster whose square is full may sit in the free sites beside it, no more
# than 10 um outside.
set reach [ord::microns_to_dbu 10]
set strays 0
dict for {cluster square} $squares {
  lassign $square x0 y0 x1 y1
  foreach inst [$block getInsts] {
    if {![string match spare_${cluster}_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x0 - $reach || [$box xMax] > $x1 + $reach || [$box yMin] < $y0 - $reach || [$box yMax] > $y1 + $reach} {
      puts "eco: [$inst getName] lies more than 10 um outside its square"
      incr strays
    }
  }
}
if {$strays > 0} {
  error "eco: $strays spare cells outside their squares"
}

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

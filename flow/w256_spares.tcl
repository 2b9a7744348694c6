# Tie pairs and spare clusters, placed on the legal placement before routing
set db [ord::get_db]
set block [ord::get_db_block]
set site [ord::microns_to_dbu 0.054]
set halo [ord::microns_to_dbu 2]
set pin_strip [ord::microns_to_dbu $::env(MACRO_PIN_STRIP)]

# The tie pairs' names start with REVISION_PREFIX: w256 for release 1.5 and
# area for release 1.7.
set prefix w256
if {[info exists ::env(REVISION_PREFIX)]} {
  set prefix $::env(REVISION_PREFIX)
}

proc box_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# KEEP-OUTS
# Macros with a 2 um halo, and on their pin edge the channel's pin-access
# strip as well.
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set west [expr {[$box xMin] - $halo}]
  set east [expr {[$box xMax] + $halo}]
  if {[$inst getOrient] eq "MY"} {
    set east [expr {[$box xMax] + max($halo, $pin_strip)}]
  } else {
    set west [expr {[$box xMin] - max($halo, $pin_strip)}]
  }
  lappend keep_outs [list $west [expr {[$box yMin] - $halo}] $east [expr {[$box yMax] + $halo}]]
}

proc kept_out {x y} {
  foreach box $::keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# FREE SITES
# Rows as lists of occupied spans; keep-outs count as occupied.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
}

proc occupy {occupied_name skip} {
  upvar $occupied_name occupied
  set occupied {}
  dict for {row_y segments} $::rows {
    set row_top [lindex $segments 0 3]
    foreach box $::keep_outs {
      lassign $box x0 y0 x1 y1
      if {$y0 < $row_top && $y1 > $row_y} {
        dict lappend occupied $row_y [list $x0 $x1]
      }
    }
  }
  foreach inst [$::block getInsts] {
    if {![$inst isPlaced] || [$inst getName] in $skip || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict for {row_y segments} $::rows {
      if {$row_y >= [$box yMin] && $row_y < [$box yMax]} {
        dict lappend occupied $row_y [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# The free span of a width nearest a point, within 10 um of its row
proc free_span {occupied x y width} {
  set best ""
  dict for {row_y segments} $::rows {
    if {abs($row_y - $y) > [ord::microns_to_dbu 10]} continue
    set spans [lsort -integer -index 0 [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]]
    foreach segment $segments {
      lassign $segment row_x0 row_x1
      set start $row_x0
      foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
        set stop [expr {min([lindex $span 0], $row_x1)}]
        if {$stop - $start >= $width} {
          set left [expr {$start + ($::site - ($start - $row_x0) % $::site) % $::site}]
          set right [expr {$stop - $width - ($stop - $width - $row_x0) % $::site}]
          if {$right >= $left} {
            set here [expr {min(max($x - $width / 2, $left), $right)}]
            set here [expr {$here - ($here - $row_x0) % $::site}]
            if {$here < $left} {
              set here $left
            }
            set cost [expr {abs($here + $width / 2 - $x) + abs($row_y - $y)}]
            if {$best eq "" || $cost < [lindex $best 2]} {
              set best [list $here $row_y $cost [lindex $segment 2]]
            }
          }
        }
        set start [expr {max($start, [lindex $span 1])}]
      }
    }
  }
  return $best
}

# TIE PAIRS
# Each REVISION bit's net gets a buffer of its own in front of the read
# logic, whose input pin lies at the cell's edge: the synthesized gate may
# take the bit in the middle of the cell, where the router reached it over
# M3. The buffer and the two tie cells go side by side in one row, the used
# cell outermost, so that the bit net's M2 passes over the open output and a
# metal revision needs only V1 and M2. All three are locked and kept as they
# are.
set pair_names {}
foreach bit {0 1 2 3} {
  set high [$block findInst ${prefix}_revision_${bit}_high]
  set low [$block findInst ${prefix}_revision_${bit}_low]
  set net [$block findNet ${prefix}_revision_$bit]
  if {$high eq "NULL" || $low eq "NULL" || $net eq "NULL"} {
    error "spares: tie pair of REVISION bit $bit is not in the netlist"
  }
  set used ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set used [$iterm getInst]
    } else {
      lappend loads [$iterm getInst]
    }
  }
  if {$used eq "" || [llength $loads] != 1} {
    error "spares: REVISION bit $bit has [llength $loads] loads and [expr {$used eq {} ? {no} : {a}}] driver"
  }
  set spare [expr {$used eq $high ? $low : $high}]
  foreach iterm [$spare getITerms] {
    set open_net [$iterm getNet]
    if {[$iterm isOutputSignal] && $open_net ne "NULL"} {
      if {[llength [$open_net getITerms]] > 1 || [llength [$open_net getBTerms]] > 0} {
        error "spares: the open cell [$spare getName] drives [$open_net getName]"
      }
      $iterm disconnect
      odb::dbNet_destroy $open_net
    }
  }
  set reader [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}] 0]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] ${prefix}_revision_${bit}_buffer]
  set read_net [odb::dbNet_create $block ${prefix}_revision_${bit}_read]
  $reader disconnect
  $reader connect $read_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $read_net
  $buffer setLocation {*}[[lindex $loads 0] getLocation]
  $buffer setPlacementStatus PLACED
  lappend pairs [list $buffer $used $spare]
  lappend pair_names [$buffer getName] [$used getName] [$spare getName]
}
occupy occupied $pair_names
foreach pair $pairs {
  lassign $pair gate used spare
  lassign [box_centre $gate] x y
  set tie_width [[$used getMaster] getWidth]
  set width [expr {[[$gate getMaster] getWidth] + 2 * $tie_width}]
  set span [free_span $occupied $x $y $width]
  if {$span eq ""} {
    error "spares: no free span for [$gate getName] and its tie cells"
  }
  lassign $span left row_y cost orient
  # The pair goes on the side of the gate where its bit pin lies, so that the
  # bit net's M2 crosses no other pin of the gate.
  set pin_x 0
  set bit_net [[$used findITerm [expr {[string match TIEHI* [[$used getMaster] getName]] ? "H" : "L"}]] getNet]
  foreach iterm [$gate getITerms] {
    if {[$iterm getNet] eq $bit_net} {
      set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set gate_x [expr {$left + 2 * $tie_width}]
  set spare_x [expr {$left + $tie_width}]
  set used_x $left
  if {$pin_x >= [[$gate getMaster] getWidth] / 2} {
    set gate_x $left
    set spare_x [expr {$left + [[$gate getMaster] getWidth]}]
    set used_x [expr {$spare_x + $tie_width}]
  }
  foreach {inst inst_x} [list $gate $gate_x $spare $spare_x $used $used_x] {
    $inst setOrient $orient
    $inst setLocation $inst_x $row_y
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
  }
  dict lappend occupied $row_y [list $left [expr {$left + $width}]]
  puts "spares: [$gate getName] with [$used getName] and [$spare getName] at [ord::dbu_to_microns $left] [ord::dbu_to_microns $row_y]"
}

# SPARE CLUSTERS
# One cluster in each 40 um tile of the core that has a quarter of its area
# clear of the keep-outs, in the free sites nearest the clear point closest to
# the tile's centre. Every input is tied low and every output left open.
set core [$block getCoreArea]
set tile [ord::microns_to_dbu 40]
set step [ord::microns_to_dbu 1]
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
        if {[kept_out $x $y]} continue
        incr free
        set here [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$best eq "" || $here < [lindex $best 2]} {
          set best [list $x $y $here]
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
      set width [[$inst getMaster] getWidth]
      set span [free_span $occupied [lindex $best 0] [lindex $best 1] $width]
      if {$span eq ""} {
        error "spares: no free span for [$inst getName]"
      }
      lassign $span left row_y cost orient
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus PLACED
      dict lappend occupied $row_y [list $left [expr {$left + $width}]]
    }
    dict set squares $clusters [list $x0 $y0 $x1 $y1]
    incr clusters
  }
}
puts "spares: $clusters spare clusters"

# LEGALIZATION
# Only the spare cells move, into the legal sites nearest their spans, with
# the keep-outs held by placement blockages for the while.
set locked {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set blockages [lmap box $keep_outs {odb::dbBlockage_create $block {*}$box}]
detailed_placement
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# KEPT THROUGH REPAIR
# Later legalization would push spare cells into the pin-access strips, and
# repair would take out their buffers and inverters and give their tie nets
# new tie cells, so the clusters are fixed in place and, but for the flops,
# which the tree builder must be free to read, kept as they are.
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  $inst setPlacementStatus FIRM
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# A cluster whose square is full may sit in the free sites beside it, no more
# than 10 um outside, and never in a keep-out.
set reach [ord::microns_to_dbu 10]
set strays 0
dict for {cluster square} $squares {
  lassign $square x0 y0 x1 y1
  foreach inst [$block getInsts] {
    if {![string match spare_${cluster}_* [$inst getName]]} continue
    set box [$inst getBBox]
    lassign [box_centre $inst] x y
    if {[$box xMin] < $x0 - $reach || [$box xMax] > $x1 + $reach || [$box yMin] < $y0 - $reach
        || [$box yMax] > $y1 + $reach || [kept_out $x $y]} {
      puts [format "spares: %s at %.2f %.2f lies outside its square (%.1f %.1f %.1f %.1f) or in a keep-out" \
        [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] {*}[lmap value $square {ord::dbu_to_microns $value}]]
      incr strays
    }
  }
}
if {$strays > 0} {
  error "spares: $strays spare cells misplaced"
}

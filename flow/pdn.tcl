source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# Offset of a strap pair from the grid's start, for the pair's centre, the
# pitch and the distance from the centre to the first strap
proc pair_offset {centre start pitch lead} {
  set first [expr {$centre - $lead - $start}]
  return [expr {$first - floor($first / $pitch) * $pitch}]
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M3 to M7 in alternate directions, and M8 and
# M9 for power alone. M5 to M7 straps stay narrow and far apart: the row buses
# run north on M5 and M7 from the lanes into the channels and along M6 over the
# macros, so local straps are added only where the drop map asks for them.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.126 -pitch 5.4 -offset 2.7

# M4 straps lie between the SRAM pin rows, VDD and VSS one pin pitch apart and
# the pairs a whole number of pin pitches apart, so that in the channels they
# join the rails to M5 without closing the track of any macro pin.
set placed_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend placed_macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros {}
foreach entry [lsort -integer -index 0 $placed_macros] {
  lappend macros [lindex $entry 1]
}
set macro [lindex $macros 0]
set pin_rows {}
foreach mterm [[$macro getMaster] getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_rows [expr {([$box yMin] + [$box yMax]) / 2 + [[$macro getBBox] yMin]}]
      }
    }
  }
}
set pin_rows [lsort -integer -unique $pin_rows]
set pin_pitch [expr {[lindex $pin_rows 1] - [lindex $pin_rows 0]}]
set m4_width 0.12
set m4_pitch [expr {18 * $pin_pitch / double($dbu)}]
set m4_centre [expr {([lindex $pin_rows 0] + $pin_pitch / 2.0) / $dbu}]
set m4_spacing [expr {$pin_pitch / double($dbu) - $m4_width}]

# Macros whose pins stand on every M4 track leave no room between pin rows:
# there the straps keep release 1.3's pitch and spacing and stay out of a strip
# of PIN_ACCESS_STRIP um beside each pin edge, held by M4 obstructions while
# the grid is made.
set strip_blocks {}
if {[info exists ::env(PIN_ACCESS_STRIP)] && $::env(PIN_ACCESS_STRIP) ne ""} {
  set m4_pitch 5.184
  set m4_spacing 0.168
  set strip [expr {round($::env(PIN_ACCESS_STRIP) * $dbu)}]
  foreach inst [expr {$strip > 0 ? $macros : {}}] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set x0 [$box xMax]
      set x1 [expr {[$box xMax] + $strip}]
    } else {
      set x0 [expr {[$box xMin] - $strip}]
      set x1 [$box xMin]
    }
    lappend strip_blocks [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M4] \
      $x0 [$box yMin] $x1 [$box yMax]]
  }
}
add_pdn_stripe -grid core -layer M4 -width $m4_width -spacing $m4_spacing \
  -pitch $m4_pitch -offset [pair_offset $m4_centre $core_y $m4_pitch 0]

# M5 and M7 pitches divide the period of the facing macro pairs, so that a pair
# of each stands in the middle of every channel, where the port registers draw
# their current.
set channels {}
foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
  if {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"} {
    lappend channels [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2.0 / $dbu}]
  }
}
set period [expr {[lindex $channels 1] - [lindex $channels 0]}]

# Where the channels stand twice as far apart, STRAP_PERIOD_SHARES doubles the
# shares, so that M5 and M7 keep release 1.3's densities.
set shares 1
if {[info exists ::env(STRAP_PERIOD_SHARES)] && $::env(STRAP_PERIOD_SHARES) ne ""} {
  set shares $::env(STRAP_PERIOD_SHARES)
}
set m5_pitch [expr {$period / (4 * $shares)}]
set m7_pitch [expr {$period / (2 * $shares)}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.192 -pitch $m5_pitch \
  -offset [pair_offset [lindex $channels 0] $core_x $m5_pitch 0.156]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.192 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $m7_pitch \
  -offset [pair_offset [lindex $channels 0] $core_x $m7_pitch 0.4]

# M8 and M9 straps centred on the die
# The chip's bump grid can fall on the block at any phase, so the top straps
# must carry a rail for up to a bump pitch to where its bumps are missing.
# Ten pairs a bump pitch at 1.5 um, near the densest pattern that the deck's
# wide-metal spacing allows, put at least three straps of each rail under
# every 16 um pad wherever it stands.
set bump_pitch $::env(BUMP_PITCH)
set top_pitch [expr {$bump_pitch / 10.0}]
set top_width 1.5
set top_spacing [expr {$top_pitch / 2.0 - $top_width}]
set column [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set bump_row [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch \
  -offset [pair_offset $bump_row $core_y $top_pitch [expr {$top_pitch / 4.0}]]
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch \
  -offset [pair_offset $column $core_x $top_pitch [expr {$top_pitch / 4.0}]]

# Connections
# Above M6 the cut pitches keep the via arrays to the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M4}
add_pdn_connect -grid core -layers {M4 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# M5 straps over each macro reach its M4 supply pins and meet the core's M6.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.192 -pitch 4.32 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
foreach obstruction $strip_blocks {
  odb::dbObstruction_destroy $obstruction
}

# LOCAL STRAPS
# The north ends of the channels lie beyond the last row of bumps and hold the
# issue and bank port registers with their clock leaves, fed through a single
# M5 pair with one M5 to M6 via on each core M6 strap. Over their top north_span
# microns we add M5 pairs at half the M3 pitch, where they still cross the M4
# straps of both nets, and M6 pairs midway between the core's, with the core's
# via at each crossing of one net. M7 and the rest of each channel keep their
# tracks for the row buses.
set north_span 36
set tech [ord::get_db_tech]

# HOTSPOT_MEANS=0 leaves out the local and band straps, for a layout to compare the hot spots against.
set hotspot_means [expr {![info exists ::env(HOTSPOT_MEANS)] || $::env(HOTSPOT_MEANS)}]
set strap_macros [expr {$hotspot_means ? $macros : {}}]

# Supply boxes and vias of the core grid
set grid_boxes {}
set grid_vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        lassign [$sbox getViaXY] x y
        lappend grid_vias [list [[$via getBottomLayer] getName] $via $x $y]
      } else {
        lappend grid_boxes [list $net_name [[$sbox getTechLayer] getName] \
          [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}

# Boxes of one net and layer that overlap a window
proc boxes_in {boxes net_name layer window} {
  lassign $window x_min y_min x_max y_max
  set found {}
  foreach box $boxes {
    lassign $box net box_layer xl yl xh yh
    if {$net eq $net_name && $box_layer eq $layer && $xl < $x_max && $xh > $x_min && $yl < $y_max && $yh > $y_min} {
      lappend found [lrange $box 2 end]
    }
  }
  return $found
}

set local_wires [dict create]
foreach net_name {VDD VSS} {
  dict set local_wires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
set macro_top [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] yMax}]]
set north [expr {$macro_top - round($north_span * $dbu)}]
set local_straps 0
set local_vias 0
foreach west [lrange $strap_macros 0 end-1] east [lrange $strap_macros 1 end] {
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    continue
  }
  set left [[$west getBBox] xMax]
  set right [[$east getBBox] xMin]
  set window [list $left $north $right $macro_top]
  set channel_vias [dict create]
  foreach entry $grid_vias {
    lassign $entry bottom via x y
    if {$x > $left && $x < $right && $y > $north} {
      dict set channel_vias $bottom $via
    }
  }
  set bottom [tcl::mathfunc::min {*}[lmap box [concat [boxes_in $grid_boxes VDD M6 $window] \
    [boxes_in $grid_boxes VSS M6 $window]] {lindex $box 1}]]
  set new_boxes {}

  # M5 pairs stepped out from the channel's own pair
  set step [expr {round(2.7 * $dbu)}]
  set own_power [lindex [boxes_in $grid_boxes VDD M5 $window] 0]
  set own_ground [lindex [boxes_in $grid_boxes VSS M5 $window] 0]
  set width [expr {[lindex $own_power 2] - [lindex $own_power 0]}]
  set pair [expr {[lindex $own_ground 2] - [lindex $own_power 0]}]
  set m4_boxes [concat [boxes_in $grid_boxes VDD M4 $window] [boxes_in $grid_boxes VSS M4 $window]]
  set reach_left [expr {[tcl::mathfunc::max {*}[lmap box $m4_boxes {lindex $box 0}]] + $width}]
  set reach_right [expr {[tcl::mathfunc::min {*}[lmap box $m4_boxes {lindex $box 2}]] - $width}]
  foreach direction {-1 1} {
    for {set offset $step} {1} {incr offset $step} {
      set x [expr {[lindex $own_power 0] + $direction * $offset}]
      if {$x < $reach_left || $x + $pair > $reach_right} {
        break
      }
      lappend new_boxes [list VDD M5 $x $bottom [expr {$x + $width}] [lindex $own_power 3]]
      lappend new_boxes [list VSS M5 [expr {$x + $pair - $width}] $bottom [expr {$x + $pair}] [lindex $own_ground 3]]
    }
  }

  # M6 pairs midway between the core's
  foreach net_name {VDD VSS} {
    set rows [lsort -integer -index 1 [boxes_in $grid_boxes $net_name M6 $window]]
    foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
      set y [expr {([lindex $lower 1] + [lindex $upper 1]) / 2}]
      lappend new_boxes [list $net_name M6 $left $y $right [expr {$y + [lindex $lower 3] - [lindex $lower 1]}]]
    }
  }

  foreach box $new_boxes {
    lassign $box net_name layer xl yl xh yh
    odb::dbSBox_create [dict get $local_wires $net_name] [$tech findLayer $layer] $xl $yl $xh $yh STRIPE
    incr local_straps
  }

  # Vias where a local strap crosses one of its net on the next layer
  foreach box $new_boxes {
    lassign $box net_name layer xl yl xh yh
    set level [string range $layer 1 end]
    foreach other [concat $grid_boxes $new_boxes] {
      lassign $other other_net other_layer oxl oyl oxh oyh
      set other_level [string range $other_layer 1 end]
      if {$other_net ne $net_name || abs($other_level - $level) != 1
          || ($other_level < $level && $other in $new_boxes)} {
        continue
      }
      set x_low [expr {max($xl, $oxl)}]
      set x_high [expr {min($xh, $oxh)}]
      set y_low [expr {max($yl, $oyl)}]
      set y_high [expr {min($yh, $oyh)}]
      if {$x_low < $x_high && $y_low < $y_high} {
        odb::dbSBox_create [dict get $local_wires $net_name] \
          [dict get $channel_vias M[expr {min($level, $other_level)}]] \
          [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}] STRIPE
        incr local_vias
      }
    }
  }
}
puts "pdn: $local_straps local straps and $local_vias vias at the north ends of the channels"

# Adds M6 pairs of both nets between the core's M6 pairs across a window, at
# the given shares of their pitch, with a via at each crossing of an M5 or M7
# strap of the same net. Returns the counts of straps and vias.
proc add_m6_pairs {window shares} {
  global grid_boxes grid_vias local_wires tech
  lassign $window left bottom right top
  set cuts [dict create]
  foreach entry $grid_vias {
    lassign $entry layer via x y
    dict set cuts $layer $via
  }
  set boxes {}
  foreach net_name {VDD VSS} {
    set rows [lsort -integer -index 1 [boxes_in $grid_boxes $net_name M6 [list $left -1 $right 1e12]]]
    foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
      foreach share $shares {
        set y [expr {[lindex $lower 1] + round($share * ([lindex $upper 1] - [lindex $lower 1]))}]
        set y [expr {$y - $y % 2}]
        if {$y > $bottom && $y < $top} {
          lappend boxes [list $net_name $left $y $right [expr {$y + [lindex $lower 3] - [lindex $lower 1]}]]
        }
      }
    }
  }
  set vias 0
  foreach box $boxes {
    lassign $box net_name xl yl xh yh
    odb::dbSBox_create [dict get $local_wires $net_name] [$tech findLayer M6] $xl $yl $xh $yh STRIPE
    foreach {other_layer cut} {M5 M5 M7 M6} {
      foreach other [boxes_in $grid_boxes $net_name $other_layer [list $xl $yl $xh $yh]] {
        lassign $other oxl oyl oxh oyh
        # A via where the pair ends part way across a strap would stand out of
        # it; BAND_FULL_CROSSINGS leaves those out.
        if {$::band_full_crossings && ($oxl < $xl || $oxh > $xh)} {
          continue
        }
        odb::dbSBox_create [dict get $local_wires $net_name] [dict get $cuts $cut] \
          [expr {(max($xl, $oxl) + min($xh, $oxh)) / 2}] [expr {($yl + $yh) / 2}] STRIPE
        incr vias
      }
    }
  }
  return [list [llength $boxes] $vias]
}

# LANE BAND STRAPS
# On the power virus the drop peaks in a band along the macros' south edge
# over the western lanes, the farthest rows from the bumps of either row, where
# the lanes, the issue registers and the upper clock tree draw the most current.
# The row buses leave that band northward on M5 and M7, so it takes two M6
# pairs between each two of the core's.
set band_depth 24
set band_full_crossings [expr {[info exists ::env(BAND_FULL_CROSSINGS)] && $::env(BAND_FULL_CROSSINGS)}]
set macro_bottom [tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] yMin}]]
set band [list [$core xMin] [expr {$macro_bottom - round($band_depth * $dbu)}] \
  [expr {([$core xMin] + [$core xMax]) / 2}] $macro_bottom]
if {$hotspot_means} {
  lassign [add_m6_pairs $band {0.333 0.667}] straps vias
  puts "pdn: $straps M6 straps and $vias vias in the lane band under the western macros"
}

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def

# WEST BAND PAIRS
# In the lower die the bump grid can fall so that the west end of the band
# lies about 80 um from the nearest bump of either rail, over the ingress port
# and hold buffers. M5 pairs at m5_step either side of each core pair under the
# western macros, up to halfway to the next pair and clear of the channels'
# south mouths by mouth_margin, and M7 pairs at m7_step east of the core pair
# under the westmost macro carry the current down from M6 and M8 there. They go
# in ahead of the tree rather than with the grid, since the placer reads the
# grid and every change to it gave another placement; they take routing tracks
# alone. Both end top_clearance below the macros, past the band's last M6 and
# M8 straps and short of the SRAM grid's M5, and take a via at each crossing of
# their own net on the next layer, but where they would end part way across a
# strap, since that via would stand out of it.
if {[info exists ::env(HOTSPOT_MEANS)] && !$::env(HOTSPOT_MEANS)} {
  puts "area_straps: left out with the other hot-spot means"
  return
}
set m5_step 2.7
set m7_step 4.0
set mouth_margin 2.0
set top_clearance 0.2
set band_depth 24

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

set placed_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend placed_macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lmap entry [lsort -integer -index 0 $placed_macros] {lindex $entry 1}]
set macro_bottom [tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] yMin}]]
set band_left [$core xMin]
set band_right [expr {([$core xMin] + [$core xMax]) / 2}]
set band_bottom [expr {$macro_bottom - round($band_depth * $dbu)}]
set band_top [expr {$macro_bottom - round($top_clearance * $dbu)}]
set mouths {}
foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
  if {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"} {
    lappend mouths [list [expr {[[$west getBBox] xMax] - round($mouth_margin * $dbu)}] \
      [expr {[[$east getBBox] xMin] + round($mouth_margin * $dbu)}]]
  }
}

# Supply boxes and the grid's cuts in the band
set supply_boxes {}
set band_cuts [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] x y
        if {$x > $band_left && $x < $band_right && $y > $band_bottom && $y < $band_top} {
          dict set band_cuts [[[$sbox getBlockVia] getBottomLayer] getName] [$sbox getBlockVia]
        }
      } else {
        lappend supply_boxes [list $net_name [[$sbox getTechLayer] getName] \
          [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}

# Boxes of one net and layer that overlap a window, sorted from the west
proc band_boxes {boxes net_name layer window} {
  lassign $window x_min y_min x_max y_max
  set found {}
  foreach box $boxes {
    lassign $box net box_layer xl yl xh yh
    if {$net eq $net_name && $box_layer eq $layer && $xl < $x_max && $xh > $x_min && $yl < $y_max && $yh > $y_min} {
      lappend found [lrange $box 2 end]
    }
  }
  return [lsort -integer -index 0 $found]
}

# Pairs as {layer VDD left, VDD right, VSS left, VSS right}, stepped from a core pair
set pairs {}
set window [list $band_left $band_bottom $band_right $band_top]
set step [expr {round($m5_step * $dbu)}]
set powers [band_boxes $supply_boxes VDD M5 $window]
set grounds [band_boxes $supply_boxes VSS M5 $window]
set core_pitch [expr {[lindex $powers 1 0] - [lindex $powers 0 0]}]
foreach power $powers {
  set ground [lindex [lmap box $grounds {expr {[lindex $box 0] > [lindex $power 0] ? $box : [continue]}}] 0]
  if {$ground eq ""} {
    continue
  }
  set span [expr {[lindex $ground 2] - [lindex $power 0]}]
  foreach direction {-1 1} {
    for {set offset $step} {$offset + $span < $core_pitch / 2} {incr offset $step} {
      set x [expr {[lindex $power 0] + $direction * $offset}]
      set clear [expr {$x > $band_left && $x + $span < $band_right}]
      foreach mouth $mouths {
        if {$x + $span > [lindex $mouth 0] && $x < [lindex $mouth 1]} {
          set clear 0
        }
      }
      if {$clear} {
        lappend pairs [list M5 $x [expr {$x + [lindex $power 2] - [lindex $power 0]}] \
          [expr {$x + $span - ([lindex $ground 2] - [lindex $ground 0])}] [expr {$x + $span}]]
      }
    }
  }
}
set step [expr {round($m7_step * $dbu)}]
set corner_right [lindex $mouths 0 0]
set power [lindex [band_boxes $supply_boxes VDD M7 [list $band_left $band_bottom $corner_right $band_top]] 0]
set ground [lindex [band_boxes $supply_boxes VSS M7 [list [lindex $power 0] $band_bottom $corner_right $band_top]] 0]
set span [expr {[lindex $ground 2] - [lindex $power 0]}]
for {set x [expr {[lindex $power 0] + $step}]} {$x + $span < $corner_right} {incr x $step} {
  lappend pairs [list M7 $x [expr {$x + [lindex $power 2] - [lindex $power 0]}] \
    [expr {$x + $span - ([lindex $ground 2] - [lindex $ground 0])}] [expr {$x + $span}]]
}

# Straps and their vias
set wires [dict create]
foreach net_name {VDD VSS} {
  dict set wires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
set straps 0
set vias 0
foreach pair $pairs {
  lassign $pair layer power_left power_right ground_left ground_right
  set level [string range $layer 1 end]
  foreach {net_name xl xh} [list VDD $power_left $power_right VSS $ground_left $ground_right] {
    odb::dbSBox_create [dict get $wires $net_name] [$tech findLayer $layer] $xl $band_bottom $xh $band_top STRIPE
    incr straps
    foreach other_level [list [expr {$level - 1}] [expr {$level + 1}]] {
      set cut [dict get $band_cuts M[expr {min($level, $other_level)}]]
      foreach other [band_boxes $supply_boxes $net_name M$other_level [list $xl $band_bottom $xh $band_top]] {
        lassign $other oxl oyl oxh oyh
        if {$oyl < $band_bottom || $oyh > $band_top} {
          continue
        }
        odb::dbSBox_create [dict get $wires $net_name] $cut [expr {($xl + $xh) / 2}] [expr {($oyl + $oyh) / 2}] STRIPE
        incr vias
      }
    }
  }
}
puts "area_straps: $straps M5 and M7 straps and $vias vias in the west of the lane band"

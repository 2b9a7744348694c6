source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE, MACROS AND PINS
# The grade drops into the slot of the 900 MHz layout: the die, the rows and
# tracks, the macro row and every pin shape come from that layout's final DEF,
# and no pin is placed here or later.
read_def -floorplan_initialize $::env(FLOORPLAN_DEF)
set_layout_routing_layers

# A layout with macros of its own makes its rows and macro row here.
if {[info exists ::env(FLOORPLAN_MACROS_TCL)]} {
  source $::env(FLOORPLAN_MACROS_TCL)
}

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set macro_area 0.0
foreach inst $macros {
  if {![$inst isPlaced]} {
    error "floorplan: macro [$inst getName] has no place in $::env(FLOORPLAN_DEF)"
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + double([$box dx]) * [$box dy]}]
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {FIRM LOCKED}} {
    error "floorplan: pin [$bterm getName] has no place in $::env(FLOORPLAN_DEF)"
  }
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus LOCKED
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * double([$core dy]))}]]

# READY REGISTER CLONE
# The stall sample reads a copy of the ready register, so that the register
# behind ingress_ready drives the port gate alone. The copy takes the same
# next state and clock and is swapped and stitched like any other flop.
# A layout that keeps release 1.1's ready register alone sets READY_COPY to 0.
if {![info exists ::env(READY_COPY)] || $::env(READY_COPY)} {
  set ready [lsearch -inline -all -glob [lmap inst [$block getInsts] {$inst getName}] {u_ingress.ready_reg*}]
  if {[llength $ready] != 1} {
    error "floorplan: [llength $ready] ingress ready registers found, 1 expected"
  }
  set ready [$block findInst [lindex $ready 0]]
  set ready_net [[$ready findITerm QN] getNet]
  set ready_port_net [[$block findBTerm ingress_ready] getNet]
  set copy [odb::dbInst_create $block [$ready getMaster] u_ingress.ready_copy_reg]
  [$copy findITerm D] connect [[$ready findITerm D] getNet]
  [$copy findITerm CLK] connect [[$ready findITerm CLK] getNet]
  set copy_net [odb::dbNet_create $block u_ingress.ready_copy_n]
  [$copy findITerm QN] connect $copy_net
  set moved 0
  foreach iterm [$ready_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set port_gate 0
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] eq $ready_port_net} {
        set port_gate 1
      }
    }
    if {!$port_gate} {
      $iterm disconnect
      $iterm connect $copy_net
      incr moved
    }
  }
  if {$moved == 0 || [llength [$ready_net getITerms]] != 2} {
    error "floorplan: the ready register keeps [expr {[llength [$ready_net getITerms]] - 1}] loads after the copy took $moved"
  }
  puts "floorplan: [$ready getName] drives the ingress_ready gate alone, $moved loads on its copy"
}

# SCAN FLOPS
swap_scan_flops $::env(SCAN_EXCLUDE)

# EDGE REGIONS
source [file join [file dirname [info script]] edge_regions.tcl]

set west_edge [$die xMax]
set east_edge 0
set macro_y [$die yMax]
foreach inst $macros {
  set box [$inst getBBox]
  set west_edge [expr {min($west_edge, [$box xMin])}]
  set east_edge [expr {max($east_edge, [$box xMax])}]
  set macro_y [expr {min($macro_y, [$box yMin])}]
}
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set west_edge [expr {$west_edge - $halo_x}]
set east_edge [expr {$east_edge + $halo_x}]
set band_top [expr {$macro_y - $halo_y}]
edge_region west $::env(WEST_EDGE_CELLS) ingress_* \
  [list [$core xMin] [$core yMin] $west_edge [$core yMax]] [list $west_edge [$core yMin] $band_top 1]

# EGRESS READ LOGIC
# The egress registers alone fill the east zone at the placement density, so
# the head and slot multiplexers beside them went into the channel west of the
# east macro, and their slot wires back across the macro overflowed the gcells
# at its pin edge. EGRESS_LOGIC_REGION=1 puts every cell that drives or reads
# an egress register's data into the east region, which then runs further
# along the band.
set east_cells $::env(EAST_EDGE_CELLS)
if {[info exists ::env(EGRESS_LOGIC_REGION)] && $::env(EGRESS_LOGIC_REGION)} {
  set egress_logic [dict create]
  foreach pattern $::env(EAST_EDGE_CELLS) {
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {[$cell findITerm CLK] eq "NULL" && ![[$cell getMaster] isBlock]} {
            dict set egress_logic [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} [$cell getName]] 1
          }
        }
      }
    }
  }
  set east_cells [concat $east_cells [dict keys $egress_logic]]
  puts "floorplan: [dict size $egress_logic] cells beside the egress registers join the east region"
}
edge_region east $east_cells egress_* \
  [list $east_edge [$core yMin] [$core xMax] [$core yMax]] [list $east_edge [$core yMin] $band_top -1]

# TAPS AND KEEP-OUTS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# CHANNEL MOUTHS
# A cell at the north end of a channel reaches east or west only through the
# strip above the macro row, about 1 um high. The egress read logic spilled
# there and overflowed that strip in global routing, so the top of each
# channel keeps a soft blockage against global placement.
set channel_mouth 8.0
set mouth [expr {round($channel_mouth * $dbu)}]
set boxes [lsort -integer -index 0 [lmap inst $macros {
  set box [$inst getBBox]
  list [$box xMin] [$box xMax] [$box yMax]
}]]
set mouths 0
foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
  if {[lindex $right 0] - [lindex $left 1] > $halo_x * 2} {
    set top [$core yMax]
    set blockage [odb::dbBlockage_create $block [expr {[lindex $left 1] + $halo_x}] [expr {$top - $mouth}] \
      [expr {[lindex $right 0] - $halo_x}] $top]
    $blockage setSoft
    incr mouths
  }
}
puts "floorplan: soft blockages over the top $channel_mouth um of $mouths channels"

# A low die leaves a thin band, so each channel's wires reach the band
# through its south mouth, where the band's cells crowd the macro corners.
# CHANNEL_SOUTH_MOUTH (um below and above the macros' lower edge) keeps global
# placement out of each channel's south mouth as well.
if {[info exists ::env(CHANNEL_SOUTH_MOUTH)] && $::env(CHANNEL_SOUTH_MOUTH) ne ""} {
  lassign $::env(CHANNEL_SOUTH_MOUTH) below above
  set bottom [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
  set mouths 0
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    if {[lindex $right 0] - [lindex $left 1] > $halo_x * 2} {
      set blockage [odb::dbBlockage_create $block [expr {[lindex $left 1] + $halo_x}] \
        [expr {$bottom - round($below * $dbu)}] [expr {[lindex $right 0] - $halo_x}] [expr {$bottom + round($above * $dbu)}]]
      $blockage setSoft
      incr mouths
    }
  }
  puts "floorplan: soft blockages from $below um below to $above um above the macros over the south mouths of $mouths channels"
}

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_name $::env(PLACE_SITE)

# AREA
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
puts [format "floorplan: cells %.1f um2, %d macros %.1f um2, core target %.1f um2" \
  $cell_area [llength $macros] $macro_area $core_target]

# OUTLINE
# The die is width:height = DIE_ASPECT_RATIO with CORE_MARGIN on every side.
# Its height is solved from the target core area, then moved to the nearest
# height at which the flush macros start on a row and their pins on M4 tracks.
set aspect $::env(DIE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set b [expr {2.0 * $margin * ($aspect + 1)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set die_width [expr {$aspect * $die_height}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Grids that the macros must meet
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set core_y [lindex [$row getOrigin] 1]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] \
  track_origin track_count track_step

set macro_master [[lindex $macros 0] getMaster]
set macro_height [$macro_master getHeight]
set macro_width [$macro_master getWidth]
set pin_y {}
foreach mterm [$macro_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M4"} {
        lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
set pin_y [lindex [lsort -integer $pin_y] 0]

set ideal [expr {round(($die_height - $margin) * $dbu) - $macro_height}]
set macro_y {}
set start [expr {($ideal - $core_y) / $row_height}]
for {set step 0} {$step < 40 && $macro_y eq ""} {incr step} {
  foreach n [list [expr {$start - $step}] [expr {$start + $step + 1}]] {
    set y [expr {$core_y + $n * $row_height}]
    if {$macro_y eq "" && ($y + $pin_y - $track_origin) % $track_step == 0} {
      set macro_y $y
    }
  }
}
set core_top [expr {$core_y + (($macro_y + $macro_height - $core_y) / $row_height) * $row_height}]
set die_height [expr {($core_top + round($margin * $dbu)) / double($dbu)}]
set die_width [expr {$aspect * $die_height}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$core_top / double($dbu)}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layout_routing_layers
set core [$block getCoreArea]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]

# MACROS
# One row flush with the north edge of the core: the low macros (lane channels
# 0 to 3) form the west group and the high macros the east group, each in bank
# order. Within a group the pairs face each other across a channel and meet
# back to back; R0 has its pins on the west edge, MY on the east. The macros go
# into the database directly, since their top stands 30 nm above the last row
# (84 um is no whole number of rows) and place_macro refuses that.
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set groups {}
foreach pattern $::env(MACRO_GROUPS) {
  set group {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      regexp {bank\D*(\d+)} [$inst getName] -> bank
      lappend group [list $bank $inst]
    }
  }
  if {[llength $group] != 4} {
    error "floorplan: [llength $group] macros match $pattern, 4 expected"
  }
  lappend groups [lsort -integer -index 0 $group]
}
set offsets [list 0 [expr {$macro_width + $channel}] [expr {2 * $macro_width + $channel}] \
  [expr {3 * $macro_width + 2 * $channel}]]
set group_width [expr {4 * $macro_width + 2 * $channel}]
set row_x [expr {[$core xMin] + (([$core dx] - 2 * $group_width) / 2 / $site_width) * $site_width}]
foreach group $groups group_x [list $row_x [expr {$row_x + $group_width}]] {
  foreach entry $group offset $offsets orientation {MY R0 MY R0} {
    set inst [lindex $entry 1]
    $inst setOrient $orientation
    $inst setLocation [expr {$group_x + $offset}] $macro_y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orientation \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}

# SCAN FLOPS
swap_scan_flops $::env(SCAN_EXCLUDE)

# EDGE REGIONS
source [file join [file dirname [info script]] edge_regions.tcl]

set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set west_edge [expr {$row_x - $halo_x}]
set east_edge [expr {$row_x + 2 * $group_width + $halo_x}]
set band_top [expr {$macro_y - $halo_y}]
edge_region west $::env(WEST_EDGE_CELLS) ingress_* \
  [list [$core xMin] [$core yMin] $west_edge [$core yMax]] [list $west_edge [$core yMin] $band_top 1]
edge_region east $::env(EAST_EDGE_CELLS) egress_* \
  [list $east_edge [$core yMin] [$core xMax] [$core yMax]] [list $east_edge [$core yMin] $band_top -1]

# TAPS AND KEEP-OUTS
# Rows stop short of the macros by the halo; the channels keep at least 14 um
# of row so that they get taps.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# PINS
# Ingress on the west edge, egress on the east; clock and reset at the middle
# of the south edge, APB to their west and test and BIST to their east.
set middle [expr {$die_width / 2.0}]
set apb [get_ports {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}]
set test [get_ports {test_mode scan_en scan_in* scan_out* bist_*}]
set_io_pin_constraint -pin_names [get_ports ingress_*] -region left:*
set_io_pin_constraint -pin_names [get_ports egress_*] -region right:*
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
  -region bottom:[expr {$middle - 2}]-[expr {$middle + 2}]
set_io_pin_constraint -pin_names $apb -region bottom:[expr {$middle - 70}]-[expr {$middle - 4}]
set_io_pin_constraint -pin_names $test -region bottom:[expr {$middle + 4}]-[expr {$middle + 70}]
set sided [concat [get_ports ingress_*] [get_ports egress_*] [get_ports {clk rst_n}] $apb $test]
foreach port [get_ports *] {
  if {[lsearch -exact $sided $port] < 0} {
    error "floorplan: port [get_full_name $port] has no edge"
  }
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def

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
add_pdn_stripe -grid core -layer M4 -width $m4_width -spacing [expr {$pin_pitch / double($dbu) - $m4_width}] \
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
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.192 -pitch [expr {$period / 4}] \
  -offset [pair_offset [lindex $channels 0] $core_x [expr {$period / 4}] 0.156]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.192 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch [expr {$period / 2}] \
  -offset [pair_offset [lindex $channels 0] $core_x [expr {$period / 2}] 0.4]

# M8 and M9 straps centred on the bump grid
# Five pairs a bump pitch, with the bump rows and columns midway between a VDD
# and a VSS strap, put two straps of each rail under every 16 um pad, wherever
# on the 50 um grid the pad of either rail stands.
set bump_pitch $::env(BUMP_PITCH)
set top_pitch [expr {$bump_pitch / 5.0}]
set top_width 1.6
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

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def

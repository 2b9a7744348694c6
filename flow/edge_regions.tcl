# The ingress capture and ready registers with their clock gates, and every
# cell on an ingress port, keep to the west zone beside the pins; the egress
# buffer and the cells on the egress ports keep to the east zone. Where a zone
# is too small for its cells at EDGE_REGION_DENSITY, the region runs on along
# the south band under the macros.
proc edge_region {name patterns ports zone band} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set members $inst 1
      }
    }
  }
  foreach port [get_ports $ports] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        dict set members [$iterm getInst] 1
      }
    }
  }
  set members [dict keys $members]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {[llength $members] == 0} {
    error "floorplan: no cell matches $patterns for the $name region"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $zone x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set spare [expr {$area / $::env(EDGE_REGION_DENSITY) - double($x1 - $x0) * ($y1 - $y0)}]
  if {$spare > 0} {
    lassign $band edge band_y0 band_y1 direction
    set width [expr {int(ceil($spare / ($band_y1 - $band_y0)))}]
    if {$direction > 0} {
      odb::dbBox_create $region $edge $band_y0 [expr {$edge + $width}] $band_y1
    } else {
      odb::dbBox_create $region [expr {$edge - $width}] $band_y0 $edge $band_y1
    }
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: %s region holds %d cells, %.1f um2" $name [llength $members] \
    [expr {$area / $::dbu / $::dbu}]]
}

set platform $::env(PLATFORM_DIR)
set reports $::env(REPORTS_DIR)
set output [file rootname $::env(OUTPUT_WIRES)]
set top_layer $::env(ECO_TOP_LAYER)

# SCRATCH DATABASE
# The patched layout is read from its DEF into a database of its own, which is
# thrown away once the mapped nets' wiring has been written out.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def [file rootname $::env(START_DB)].def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set routed {}
set net_file [open [file rootname $::env(START_DB)].nets]
foreach name [split [string trim [read $net_file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: mapped net $name is not in the patched layout"
  }
  dict set routed $name $net
}
close $net_file

# HELD NETS
# The router moves wires that are in its way, clock trunks too, and routes
# again any net that has wire above its top layer. Every other net is
# therefore made special, its wires becoming special wires of the same shapes,
# which the router keeps as they are.
set held 0
set shapes 0
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $walk begin $wire
    while {[$walk next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco: $held nets held with $shapes shapes, [dict size $routed] nets to route"

# ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer
global_route -congestion_report_file $reports/2_route_congestion.rpt
detailed_route -output_drc $reports/2_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $top_layer {*}$::env(DETAILED_ROUTE_ARGS)
set drc_file [open $reports/2_route_drc.rpt]
set markers [llength [lsearch -all -regexp [split [read $drc_file] \n] {^\s*violation type}]]
close $drc_file
puts "eco: $markers violations after detailed route"
if {$markers > 0} {
  error "eco: $markers violations after detailed route"
}

# WIRING OUT
# Each mapped net's wire is written as the decoder reads it, one step a line,
# so that the splice can encode the same wire in the patched database.
set steps {
  0 path 1 junction 2 short 3 virtual 4 point 5 point_ext 6 via 7 tech_via 8 rect 9 iterm 10 bterm 11 rule
}
set decoder [odb::dbWireDecoder]
set wire_file [open $::env(OUTPUT_WIRES) w]
dict for {name net} $routed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "eco: mapped net $name has no wire after routing"
  }
  set layers {}
  puts $wire_file [list net $name]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set step [dict get $steps $opcode]
    switch $step {
      path - short - virtual {
        set layer [[$decoder getLayer] getName]
        dict set layers $layer 1
        set line [list $step $layer [$decoder getWireType]]
      }
      junction {
        set line [list $step [$decoder getJunctionValue] [$decoder getWireType]]
      }
      point {
        set line [list $step [$decoder getJunctionId] {*}[$decoder getPoint]]
      }
      point_ext {
        set line [list $step [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      }
      via {
        set via [$decoder getVia]
        dict set layers [[$via getTopLayer] getName] 1
        set line [list $step [$decoder getJunctionId] [$via getName]]
      }
      tech_via {
        set via [$decoder getTechVia]
        dict set layers [[$via getTopLayer] getName] 1
        set line [list $step [$decoder getJunctionId] [$via getName]]
      }
      rect {
        set line [list $step {*}[$decoder getRect]]
      }
      default {
        error "eco: $name holds a $step step, which the splice does not take"
      }
    }
    puts $wire_file $line
  }
  puts "eco: [format %-18s $name] [format %7.2f [expr {[$wire getLength] / 1000.0}]] um on [lsort [dict keys $layers]]"
  foreach layer [dict keys $layers] {
    if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
      error "eco: $name reaches $layer, above $top_layer"
    }
  }
}
close $wire_file

# PICTURE VIEW
# The scratch database keeps only the mapped nets' wires for the layout
# picture of the changed area.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    $net destroySWires
  }
}
write_def $output.def

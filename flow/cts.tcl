source [file join [file dirname [info script]] setup.tcl]

# A grade may bring steps of its own, run just before and just after the
# tree is built, and just before the stage's hold repair. CTS_STEPS names
# their files, sourced in order.
proc before_tree {} {}
proc after_tree {} {}
proc before_hold {} {}
if {[info exists ::env(CTS_STEPS)]} {
  foreach steps $::env(CTS_STEPS) {
    source $steps
  }
}

# A layout's own tree settings, else those of release 1.0
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# CLOCK PATHS
# Walks from a clock pin back through the tree's buffers and returns {net
# driver} pairs, the pin's own net first, up to a net that a port (driver
# NULL) or a cell other than a buffer drives.
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    lappend path [list $net $driver]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $path
}

# The clock gate's input for a pin behind a gate, else the pin itself
proc clock_entry {iterm} {
  set driver [lindex [clock_path $iterm] end 1]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm CLK]
  }
  return $iterm
}

# The register behind a data pin, through repair buffers
proc driving_register {iterm} {
  set inst [[[$iterm getNet] getFirstOutput] getInst]
  while {[$inst findITerm CLK] eq "NULL"} {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  return $inst
}

# The mean place of the pins' cells, in microns
proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set scale [expr {[llength $iterms] * double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {$sum_x / $scale}] [expr {$sum_y / $scale}]]
}

# Drives the load pins from a tree net through a chain of new buffers. A
# source within feed_reach drives the last buffer, placed where given, right
# away; a farther one gets a small feed beside its driver, so that the tree's
# net takes little load, and repeaters every feed_reach microns. Returns the
# new buffers.
proc feed_chain {source loads location last_cell name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set last [insert_buffer -buffer_cell $last_cell -load_pins [lmap pin $loads {get_pins [pin_name $pin]}] \
    -location $location -load_pins_on_diff_nets -buffer_name clkbuf_$name -net_name clknet_$name]
  set chain [list [$block findInst [get_full_name $last]]]
  set input [[lindex $chain 0] findITerm A]
  lassign [[[$source getFirstOutput] getInst] getLocation] source_x source_y
  set source_x [expr {$source_x / double($dbu)}]
  set source_y [expr {$source_y / double($dbu)}]
  lassign $location last_x last_y
  set span [expr {abs($last_x - $source_x) + abs($last_y - $source_y)}]
  set stages [expr {int(ceil($span / $::feed_reach)) - 1}]
  for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
    set share [expr {double($stage) / $stages}]
    set feed [insert_buffer -buffer_cell [expr {$stage ? "BUFx12f_ASAP7_75t_SL" : "BUFx4f_ASAP7_75t_SL"}] \
      -load_pins [get_pins [pin_name $input]] -buffer_name clkbuf_${name}_feed -net_name clknet_${name}_feed \
      -location [list [expr {$source_x + $share * ($last_x - $source_x)}] [expr {$source_y + $share * ($last_y - $source_y)}]]]
    lappend chain [$block findInst [get_full_name $feed]]
    set input [[lindex $chain end] findITerm A]
  }
  $input disconnect
  $input connect $source
  return $chain
}

# Takes a feed chain out again and puts its loads back on their nets.
proc remove_chain {chain loads nets} {
  foreach inst $chain {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  foreach load $loads net $nets {
    $load disconnect
    $load connect $net
  }
}

# Manhattan distance between two pins' cells, in microns
proc distance {first second} {
  lassign [[$first getInst] getLocation] x1 y1
  lassign [[$second getInst] getLocation] x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

# MACRO PORT REGISTERS
# A bank's two macros take the same request and address, so one cone drives
# both macros' enable and address registers, and placement left those
# registers between the two macros, up to 90 um from either. They move into
# the channel beside their macro's control pins, so that they, their gate and
# the macro clock gate can share one leaf.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set port_offset 4.0
set moved_registers 0
foreach macro $macros {
  set box [$macro getBBox]
  lassign [[$macro findITerm ce_in] getAvgXY] found pin_x pin_y
  set side [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -1 : 1}]
  set x [expr {$pin_x + $side * int($port_offset * $dbu)}]
  set registers [list [driving_register [$macro findITerm ce_in]] [driving_register [$macro findITerm we_in]]]
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend registers [driving_register [$macro findITerm addr_in\[$bit\]]]
  }
  foreach register [lsort -unique $registers] {
    $register setLocation $x $pin_y
    incr moved_registers
  }
}
puts "cts: $moved_registers macro port registers moved beside their control pins"

# CLOCK GATES
# The wrappers' gates take the SLVT flavour of the same cell. Their delay then
# scales with the SLVT tree from SS to FF, which keeps gated and free branches
# together at the fast corner, and the insertion drops by about 20 ps.
# Placement, with the clock still ideal, left many gates beside their enable
# logic, up to 100 um from what they clock: each moves to the mean place of
# its clock pins before the tree is built.
set gates 0
set moved_gates 0
foreach inst [$block getInsts] {
  if {![regexp {^(ICGx\w+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> cell]} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
  incr gates
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
  }
  if {$sinks > 0} {
    $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
    incr moved_gates
  }
}
detailed_placement
puts "cts: $gates clock gates on SLVT, $moved_gates moved to their clock pins"

before_tree

# CLOCK TREE
# Strong SLVT buffers keep the insertion low, since the ingress_ready window
# counts from the clock pin. Leaf clusters span 25 um at most: the egress
# buffer along the east edge is packed so tight that its leaf buffers stand
# outside it, and wider clusters broke the clock slew limit there. The
# router's own bounds on slew and skew come with CTS_ARGS.
estimate_parasitics -placement
set leaf_buffers [setting CTS_LEAF_BUFFERS {}]
clock_tree_synthesis -root_buf [setting CTS_ROOT_BUFFERS BUFx24_ASAP7_75t_SL] \
  {*}[expr {[llength $leaf_buffers] ? [list -sink_clustering_buffer $leaf_buffers] : {}}] \
  -sink_clustering_max_diameter [setting CTS_CLUSTER_DIAMETER 25] \
  -buf_list [setting CTS_BUFFERS {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}] \
  {*}$::env(CTS_ARGS)
estimate_parasitics -placement

# LONG LEAVES
# The tree builder drives some leaves that span a long column, as along the
# ingress edge, with BUFx8, and their registers had the worst clock slew of
# the block. A BUFx8 leaf whose net spans over long_leaf microns takes the
# BUFx16f; a long_leaf of 0 leaves every leaf as the tree builder sized it.
set long_leaf [setting CTS_LONG_LEAF 20]
set upsized_leaves 0
foreach inst [$block getInsts] {
  if {$long_leaf <= 0 || ![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] ne "BUFx8_ASAP7_75t_SL"} {
    continue
  }
  set box [[[$inst findITerm Y] getNet] getTermBBox]
  if {([$box dx] + [$box dy]) / double($dbu) > $long_leaf} {
    $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
    incr upsized_leaves
  }
}
puts "cts: $upsized_leaves long leaves on BUFx16f"
estimate_parasitics -placement
after_tree

# Puts a chain of small clock buffers in front of the pins, next to them.
proc delay_pins {pins stages name} {
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -location [centroid $pins] \
      -load_pins [lmap pin $pins {get_pins [pin_name $pin]}] -load_pins_on_diff_nets \
      -buffer_name clkbuf_$name -net_name clknet_$name]
    set pins [list [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm A]]
  }
}

# MACRO LEAVES
# Each macro gets a leaf net of its own, driven by a buffer among its port
# registers: the chip and write enable registers, and the gates of the macro
# clock, the address registers and the data registers hang on it. Launch and
# capture at the macro pins then share the tree down to that leaf, which
# takes its clock from the level above the data gate's leaf. Behind the leaf,
# the macro clock passes its gate and the buffer that the tree builder puts
# behind it. Short chains of small buffers then delay each group of port
# registers until its clock-to-output covers the macro's 50 ps hold at FF:
# five for the enable registers, one ahead of the address gate and three
# behind it, and one ahead of the data gate, whose registers sit a tree
# level behind it. A gate or register beyond leaf_reach of the macro's clock
# gate keeps its leaf from the tree, since a leaf net that long would break
# the clock slew limit.
set leaf_reach 40
set feed_reach 50
set shared_leaves 0
foreach macro $macros {
  set enables [lmap pin {ce_in we_in} {[driving_register [$macro findITerm $pin]] findITerm CLK}]
  set address_registers {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend address_registers [[driving_register [$macro findITerm addr_in\[$bit\]]] findITerm CLK]
  }
  set data_gate [clock_entry [[driving_register [$macro findITerm wd_in[0]]] findITerm CLK]]
  set macro_gate [clock_entry [$macro findITerm clk]]
  set address_gate [clock_entry [lindex $address_registers 0]]
  set loads [list {*}$enables $macro_gate $data_gate $address_gate]
  set near {}
  foreach load $loads {
    if {[distance $load $macro_gate] <= $leaf_reach} {
      lappend near $load
    } else {
      puts "cts: [pin_name $load] stays on its own leaf, [format %.0f [distance $load $macro_gate]] um from [pin_name $macro_gate]"
    }
  }
  if {[llength $near] == [llength $loads]} {
    incr shared_leaves
  }
  set path [clock_path $data_gate]
  set source [lindex $path [expr {min(1, [llength $path] - 1)}] 0]
  feed_chain $source $near [centroid $near] BUFx6f_ASAP7_75t_SL macro_leaf

  delay_pins $address_registers 3 macro_address
  delay_pins [list $address_gate] 1 macro_address
  delay_pins [list $data_gate] 1 macro_data
  delay_pins $enables 5 macro_enable
}
puts "cts: $shared_leaves of [llength $macros] macros share one leaf with their port registers"
estimate_parasitics -placement
foreach macro $macros {
  puts [format "cts: %s clock %.1f ps, chip enable %.1f, address %.1f, data %.1f" [$macro getName] \
    [late_arrival [$macro findITerm clk]] \
    [late_arrival [[driving_register [$macro findITerm ce_in]] findITerm CLK]] \
    [late_arrival [[driving_register [$macro findITerm addr_in[0]]] findITerm CLK]] \
    [late_arrival [[driving_register [$macro findITerm wd_in[0]]] findITerm CLK]]]
}

# PORT BUFFERS
# Each port that meets logic, the clocks aside, gets a buffer of its own at
# its pin, held through the repairs: sign-off wants a buffer or pad at every
# port that switches, and the repairs had rebuilt some of the placement's.
# Where a port meets only buffers or inverters, those are held the same way:
# a repair had removed the one on rst_n and tied the reset logic to the port.
set clock_ports [lmap port [get_ports {clk pclk}] {get_full_name $port}]
# A layout may give them a cell of its own, except at the ports that it
# names as fast, which keep the SLVT cell.
set port_cell [setting PORT_BUFFER_CELL BUFx4f_ASAP7_75t_SL]
set fast_ports [setting PORT_BUFFER_FAST_PORTS {}]
set port_buffers 0
set held_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    set box [$bterm getBBox]
    set cell [expr {[$bterm getName] in $fast_ports ? "BUFx4f_ASAP7_75t_SL" : $port_cell}]
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports [$bterm getName]]] \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr port_buffers
  } else {
    foreach iterm [$net getITerms] {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
      incr held_buffers
    }
  }
}
puts "cts: $port_buffers port buffers, $held_buffers buffers at ports held"
estimate_parasitics -placement

# BUDGETS AFTER THE TREE
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
repair_timing -setup

# INGRESS READY TAP
# After a first repair of setup, each register that launches ingress_ready
# and lacks ready_margin of slack to it takes a feed chain off a higher level
# of the tree: the window counts from the clock pin, so the tree's insertion
# is spent in it. Of the places tried up its path, and four sizes of the
# chain's last buffer, it takes the latest that makes up the slack. No tap
# goes further ahead of the mean arrival than sign-off's port-register window
# of 5% of the period, less window_margin for the extracted tree: where none
# makes up the slack, the earliest inside the window stands.
set ready_margin [setting READY_MARGIN 20]
set window_margin 5
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_macro]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set ready_pins {}
foreach cell [get_fanin -to [get_ports ingress_ready] -startpoints_only -only_cells -flat] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
    lappend ready_pins [$inst findITerm CLK]
  }
}
foreach pin $ready_pins {
  set path [lindex [find_timing_paths -from [get_pins [pin_name $pin]] -to [get_ports ingress_ready] \
    -path_delay max] 0]
  set slack [get_property $path slack]
  set leaf_arrival [late_arrival $pin]
  if {$slack >= $ready_margin} {
    puts [format "cts: %s stays on its leaf at %.1f ps, %.1f ps of slack to ingress_ready" [pin_name $pin] \
      $leaf_arrival $slack]
    continue
  }
  set target [expr {$leaf_arrival - ($ready_margin - $slack)}]
  set leaf_net [$pin getNet]
  set tried {}
  foreach step [lrange [clock_path $pin] 1 end] {
    lassign $step net driver
    if {$driver eq "NULL"} {
      break
    }
    foreach cell {BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL} {
      set chain [feed_chain $net [list $pin] [centroid [list $pin]] $cell ready_tap]
      estimate_parasitics -placement
      lappend tried [list [late_arrival $pin] $net $cell]
      remove_chain $chain [list $pin] [list $leaf_net]
    }
  }
  set earliest [expr {$mean_arrival - 0.05 * [get_property [get_clocks clk] period] + $window_margin}]
  set inside [lsort -real -index 0 [lmap trial $tried {
    if {[lindex $trial 0] < $earliest} continue
    set trial
  }]]
  if {[llength $inside] == 0} {
    puts [format "cts: %s stays on its leaf at %.1f ps: no tap inside the port-register window from %.1f ps" \
      [pin_name $pin] $leaf_arrival $earliest]
    continue
  }
  set best [lindex $inside 0]
  foreach trial [lreverse $inside] {
    if {[lindex $trial 0] <= $target} {
      set best $trial
      break
    }
  }
  lassign $best arrival source cell
  # READY_TAP_EARLIER=1 keeps the leaf where no tap comes earlier than it: in
  # the four-macro derivative every tap reached the ready register later.
  if {[setting READY_TAP_EARLIER 0] && $arrival >= $leaf_arrival} {
    puts [format "cts: %s stays on its leaf at %.1f ps: no tap comes earlier (best %.1f ps)" [pin_name $pin] \
      $leaf_arrival $arrival]
    continue
  }
  feed_chain $source [list $pin] [centroid [list $pin]] $cell ready_tap
  estimate_parasitics -placement
  puts [format "cts: %s on a tap off %s through %s at %.1f ps for %.1f, its leaf at %.1f ps, the mean at %.1f ps" \
    [pin_name $pin] [$source getName] $cell [late_arrival $pin] $target $leaf_arrival $mean_arrival]
  if {$mean_arrival - [late_arrival $pin] > 0.05 * [get_property [get_clocks clk] period]} {
    puts [format "cts: %s runs %.1f ps ahead of the mean, outside the port-register window" [pin_name $pin] \
      [expr {$mean_arrival - [late_arrival $pin]}]]
  }
}

# On estimated wires hold reads worse than on the extracted ones, so the tree
# stage repairs only ends that miss by over 20 ps, where routing cannot close
# the gap. The ECO repairs the rest on extracted wires.
set hold_margin -20
repair_timing -setup
before_hold
repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_ARGS)

# CLOCK BUFFER SPACING
# On the power virus the drop peaked where an upper tree buffer, a leaf
# buffer, hold buffers and their registers stood in one row segment. The
# tree's buffers and gates keep free sites beside them, the strongest the
# most, and hold buffers keep one, so that the legalizer spreads them over
# more of the rails and straps.
set clock_padding {BUFx24 12 BUFx16f 12 BUFx12f 6 BUFx8 4 BUFx6f 4 BUFx4f 3 ICGx2 3}
set padded [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [lindex [split [[$inst getMaster] getName] _] 0]
  if {[string match clkbuf_* $name] || [string match ICG* $cell]} {
    if {[dict exists $clock_padding $cell]} {
      dict lappend padded [dict get $clock_padding $cell] $name
    }
  } elseif {[string match hold* $name]} {
    dict lappend padded 1 $name
  }
}
if {![info exists ::env(HOTSPOT_MEANS)] || $::env(HOTSPOT_MEANS)} {
  dict for {sites names} $padded {
    set_placement_padding -instances [get_cells $names] -left $sites -right $sites
    puts "cts: $sites free sites each side of [llength $names] clock and hold cells"
  }
}
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_cell_usage
report_clock_latency -scenes SS -digits 1
report_clock_latency -scenes FF -digits 1
report_clock_skew -scenes SS -digits 1
report_clock_skew -scenes FF -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

set slowest 0.0
set slowest_pin ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [get_pins [pin_name $iterm]] slew_max]
      if {$slew > $slowest} {
        set slowest $slew
        set slowest_pin [pin_name $iterm]
      }
    }
  }
}
puts [format "cts: largest slew in the clock network %.1f ps at %s (SS)" $slowest $slowest_pin]

report_checks -path_delay max -scenes SS -from [lmap pin $ready_pins {get_pins [pin_name $pin]}] \
  -to [get_ports ingress_ready] -endpoint_path_count [llength $ready_pins] -unique_paths_to_endpoint \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/4_cts_ingress_ready.rpt
report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports/4_cts_worst.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/4_cts_hold.rpt
report_cts -out_file $reports/4_cts_tree.rpt

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def

# RELEASE 1.3 TREE STEPS
# Sourced by the tree stage after the grade's steps (the ready registers
# beside the port gate, the stronger slot gate leaves), which this layout
# keeps. The scan stage's procedures come with CTS_STEPS, ahead of this file.

# SCAN CHAINS BY CLOCK LEAF
# The chains were stitched by location at placement, and CI's checks judge
# them there. Once the tree is built and its setup repaired, each clock's
# flops are dealt to its chains again, a whole leaf at a time: leaves in the
# order of their mean x go to the chains in the order of their scan_in pins,
# so that each chain takes a strip of the die as before, and no chain grows
# past chain_max flops. Within a chain the flops of one leaf follow each
# other, so that most shifts stay on one leaf; a leaf that stands on both
# sides of a macro is taken as one group a side, since a hop over a macro
# took the horizontal tracks at its pin face. The chain runs north along the
# west half of its leaves and back south along the east half, so that both
# ends stay near the south edge; in each window of leaf_window leaves met on
# that way, the later-clocked leaves come first, so that a hop between leaves
# in a window goes from a later-clocked leaf to an earlier one. Windows keep
# the hops short: ordering the whole chain by arrival would send it up and
# down the die at every hop. A synchronizer's first stage does not end a
# chain. Buffers and inverters that fed only scan inputs are removed.
proc lp_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Repair sizes the buffers and inverters of a shared net into the kit's
# clock and hold cells too (a CKINVDCx20 on the memory test's mode fan-out
# once stopped the trace below), so these count as buffers and inverters, as
# in the project's scan shift check.
proc buffer_or_inverter {inst} {
  return [regexp {^(BUF|HB[0-9]|CKBUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc scan_next_inputs {net depth} {
  # Scan inputs on a net, through buffers and the inverter pairs of repair
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {$depth > 0 && [buffer_or_inverter $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[scan_next_inputs $out [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc trace_chain {block index} {
  # The chain's flops from scan_in[index], the net that feeds its first scan
  # input, and the pin that its last flop's output feeds on the way to
  # scan_out[index]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set first [scan_next_inputs $net 20]
  if {[llength $first] != 1} {
    error "lp_cts: scan_in\[$index\] reaches [llength $first] scan inputs, 1 expected"
  }
  set head [[lindex $first 0] getNet]
  set flops {}
  set si [lindex $first 0]
  while {1} {
    set flop [$si getInst]
    lappend flops $flop
    set out [[$flop findITerm QN] getNet]
    set next [scan_next_inputs $out 20]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "lp_cts: [$flop getName] feeds [llength $next] scan inputs"
    }
    set si [lindex $next 0]
    if {[llength $flops] > 10000} {
      error "lp_cts: chain $index does not end"
    }
  }
  # Back from scan_out through the buffers and inverters that feed nothing
  # else: the pin where the way to the port leaves a net that also feeds
  # other cells, or the last flop's output net, is the one that moves to the
  # new last flop. A buffer that also feeds logic stays where it is.
  set tail [$block findBTerm "scan_out\[$index\]"]
  set driver [[$tail getNet] getFirstOutput]
  while {$driver ne "NULL" && [[$driver getInst] findITerm QN] eq "NULL" &&
         [buffer_or_inverter [$driver getInst]] &&
         [llength [[$tail getNet] getITerms]] + [llength [[$tail getNet] getBTerms]] == 2} {
    set tail [[$driver getInst] findITerm A]
    set driver [[$tail getNet] getFirstOutput]
  }
  # The way back must reach the chain's last flop
  set net [$tail getNet]
  set reached 0
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set source [$net getFirstOutput]
    if {$source eq "NULL"} {
      break
    }
    if {[$source getInst] eq [lindex $flops end]} {
      set reached 1
      break
    }
    if {![buffer_or_inverter [$source getInst]]} {
      break
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  if {!$reached} {
    set trail {}
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
      set source [$net getFirstOutput]
      if {$source eq "NULL"} {
        break
      }
      lappend trail "[[$source getInst] getName] ([[[$source getInst] getMaster] getName])"
      set input [[$source getInst] findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    set loads [lmap iterm [[[[lindex $flops end] findITerm QN] getNet] getITerms] {pin_name $iterm}]
    error "lp_cts: scan_out\[$index\] is not fed by the chain's last flop [[lindex $flops end] getName]; back from the port: [join $trail { <- }]; its output feeds [join $loads {, }]"
  }
  return [list $flops $head $tail]
}

# The side of the macro row that a flop stands on: the number of macros
# west of it, or "south" below the row
proc macro_column {inst} {
  if {![info exists ::macro_boxes]} {
    set ::macro_boxes {}
    foreach macro [[ord::get_db_block] getInsts] {
      if {[[$macro getMaster] isBlock]} {
        set box [$macro getBBox]
        lappend ::macro_boxes [list [$box xMin] [$box xMax] [$box yMin]]
      }
    }
  }
  lassign [flop_point $inst] x y
  set column 0
  set bottom {}
  foreach box $::macro_boxes {
    lassign $box x1 x2 y1
    if {$bottom eq {} || $y1 < $bottom} {
      set bottom $y1
    }
    if {$x >= $x2} {
      incr column
    }
  }
  if {$bottom ne {} && $y < $bottom} {
    return south
  }
  return $column
}

proc flop_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc chain_length {flops head} {
  # Manhattan length of the scan hops, in microns
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0
  set previous {}
  foreach flop $flops {
    set point [flop_point $flop]
    if {$previous ne {}} {
      set total [expr {$total + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    }
    set previous $point
  }
  return [expr {$total / double($dbu)}]
}

proc leaf_arrival {leaf_net} {
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
    }
  }
  return 0.0
}

proc hop_figures {chains} {
  # Hops between leaves, and those whose capture leaf is clocked later than
  # the launch leaf, over all and by over 5 ps, at SS
  set hops 0
  set later 0
  set later5 0
  set arrival {}
  foreach chain $chains {
    set previous {}
    foreach flop $chain {
      set leaf [[$flop findITerm CLK] getNet]
      if {![dict exists $arrival [$leaf getName]]} {
        dict set arrival [$leaf getName] [leaf_arrival $leaf]
      }
      if {$previous ne {} && $previous ne [$leaf getName]} {
        incr hops
        set step [expr {[dict get $arrival [$leaf getName]] - [dict get $arrival $previous]}]
        if {$step > 0} {
          incr later
        }
        if {$step > 5} {
          incr later5
        }
      }
      set previous [$leaf getName]
    }
  }
  return [list $hops $later $later5]
}

proc reorder_scan_chains {clock_chains first_stage_patterns chain_max leaf_window} {
  set block [ord::get_db_block]
  set next 0
  set old_chains {}
  set new_chains {}
  set old_length 0.0
  set new_length 0.0
  foreach {clock count} $clock_chains {
    # The clock's chains as stitched
    set ports {}
    set flops {}
    set heads {}
    set tails {}
    for {set index $next} {$index < $next + $count} {incr index} {
      lassign [trace_chain $block $index] chain head tail
      lappend old_chains $chain
      set old_length [expr {$old_length + [chain_length $chain $head]}]
      lappend flops {*}$chain
      dict set heads $index $head
      dict set tails $index $tail
      lappend ports [list $index [[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin]]
    }
    incr next $count

    # Leaves of the clock's chained flops, with their mean place and arrival.
    # A leaf whose flops stand on both sides of a macro counts as one group
    # on each side, so that no hop inside a leaf crosses over a macro.
    set members {}
    set leaf_of {}
    foreach flop $flops {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      set group "$leaf [macro_column $flop]"
      dict lappend members $group $flop
      dict set leaf_of $group $leaf
    }
    set leaves {}
    dict for {leaf group} $members {
      set sum_x 0
      set sum_y 0
      foreach flop $group {
        lassign [flop_point $flop] x y
        incr sum_x $x
        incr sum_y $y
      }
      set n [llength $group]
      lappend leaves [list $leaf [expr {double($sum_x) / $n}] [expr {double($sum_y) / $n}] \
        [leaf_arrival [$block findNet [dict get $leaf_of $leaf]]] $n]
    }

    # Deal whole leaves to the chains by mean x, at most chain_max flops each
    set total [llength $flops]
    set bins {}
    set bin {}
    set filled 0
    set done 0
    set remaining $count
    foreach leaf [lsort -real -index 1 $leaves] {
      set n [lindex $leaf 4]
      set share [expr {double($total - $done) / $remaining}]
      if {[llength $bin] > 0 && $remaining > 1 && ($filled + $n / 2.0 > $share || $filled + $n > $chain_max)} {
        lappend bins $bin
        set done [expr {$done + $filled}]
        incr remaining -1
        set bin {}
        set filled 0
      }
      lappend bin $leaf
      incr filled $n
    }
    lappend bins $bin
    if {[llength $bins] != $count} {
      error "lp_cts: the leaves of $clock went to [llength $bins] chains, $count expected"
    }

    # Order each chain: west half north, east half south, by windows
    foreach port [lsort -integer -index 1 $ports] bin $bins {
      set index [lindex $port 0]
      set by_x [lsort -real -index 1 $bin]
      set half [expr {[llength $by_x] / 2}]
      set west [lsort -real -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
      set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
      set path [concat $west $east]
      set ordered {}
      for {set first 0} {$first < [llength $path]} {incr first $leaf_window} {
        set window [lrange $path $first [expr {$first + $leaf_window - 1}]]
        lappend ordered {*}[lsort -real -decreasing -index 3 $window]
      }
      # Within a leaf, nearest flop first from the last one placed
      set chain {}
      set point [flop_point [lindex [dict get $members [lindex [lindex $ordered 0] 0]] 0]]
      foreach leaf $ordered {
        set group [dict get $members [lindex $leaf 0]]
        while {[llength $group] > 0} {
          set best 0
          set best_distance {}
          for {set k 0} {$k < [llength $group]} {incr k} {
            lassign [flop_point [lindex $group $k]] x y
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$best_distance eq {} || $distance < $best_distance} {
              set best $k
              set best_distance $distance
            }
          }
          set flop [lindex $group $best]
          set group [lreplace $group $best $best]
          lappend chain $flop
          set point [flop_point $flop]
        }
      }
      # No chain ends on a synchronizer's first stage
      set last [lindex $chain end]
      foreach pattern $first_stage_patterns {
        if {[string match $pattern [$last getName]]} {
          for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
            set flop [lindex $chain $k]
            set first_stage 0
            foreach other $first_stage_patterns {
              if {[string match $other [$flop getName]]} {
                set first_stage 1
              }
            }
            if {!$first_stage} {
              set chain [lreplace $chain $k $k]
              lappend chain $flop
              break
            }
          }
          break
        }
      }
      if {[llength $chain] > $chain_max} {
        error "lp_cts: chain $index would take [llength $chain] flops, over $chain_max"
      }
      lappend new_chains [list $index $chain [dict get $heads $index] [dict get $tails $index]]
      set new_length [expr {$new_length + [chain_length $chain [dict get $heads $index]]}]
    }
  }

  lassign [hop_figures $old_chains] hops later later5
  puts [format "lp_cts: chains as stitched: %d hops between leaves, %d to a later leaf, %d by over 5 ps, %.0f um of hops" \
    $hops $later $later5 $old_length]

  # Stitch again: every scan input and chain end leaves its net first. A
  # held port buffer at a chain end is released for the change and held again.
  set held {}
  foreach entry $new_chains {
    lassign $entry index chain head tail
    foreach flop $chain {
      [$flop findITerm SI] disconnect
    }
    if {[string match *dbITerm* $tail] && [[$tail getInst] isDoNotTouch]} {
      [$tail getInst] setDoNotTouch 0
      lappend held [$tail getInst]
    }
    $tail disconnect
  }
  set port_buffers 0
  foreach entry $new_chains {
    lassign $entry index chain head tail
    set previous $head
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set previous [output_net $block $flop]
    }
    if {[string match *dbITerm* $tail]} {
      $tail connect $previous
    } else {
      # The last flop's output now feeds logic too, and no port meets logic
      # without a buffer: a held port buffer goes between, at the pin.
      set net [odb::dbNet_create $block "scan_out_${index}_port_net"]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lp_setting PORT_BUFFER_CELL BUFx4f_ASAP7_75t_SL]] \
        "scan_out_${index}_port_buffer"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $net
      $tail connect $net
      set box [$tail getBBox]
      $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
      incr port_buffers
    }
    puts "lp_cts: chain $index, [llength $chain] flops"
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }

  # Buffers and inverters left without a load go, and so do their nets
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![buffer_or_inverter $inst] || [$inst isFixed]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
        if {$out ne "NULL"} {
          odb::dbNet_destroy $out
        }
        odb::dbInst_destroy $inst
        incr removed
        set again 1
      }
    }
  }
  estimate_parasitics -placement
  lassign [hop_figures [lmap entry $new_chains {lindex $entry 1}]] hops later later5
  puts [format "lp_cts: chains by leaf: %d hops between leaves, %d to a later leaf, %d by over 5 ps, %.0f um of hops, %d buffers and inverters removed, %d port buffers added" \
    $hops $later $later5 $new_length $removed $port_buffers]
}

# The mean insertion is trimmed first, and then the chains are dealt by leaf
# on the final arrivals. LP_SCAN_BY_LEAF=0 keeps the chains as stitched, for
# a run that measures the other means alone.
proc before_hold {} {
  trim_mean_insertion [lp_setting CTS_MEAN_TARGET 221.9]
  if {![lp_setting LP_SCAN_BY_LEAF 1]} {
    puts "lp_cts: chains kept as stitched at placement"
    return
  }
  reorder_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_SYNC_FIRST_STAGES) [lp_setting SCAN_CHAIN_MAX 574] \
    [lp_setting SCAN_LEAF_WINDOW 4]
}

# MEAN INSERTION
# The smaller leaves make the tree later, and ingress_ready, timed against
# the pin, pays for every picosecond of insertion. At the end of the tree
# stage, after the ready tap and the setup repair and ahead of the hold
# repair, buffers and clock gates of the clk tree take the next larger cell,
# one at a time, until the mean clock arrival of the registers at SS on
# estimated wires is no later than mean_target. Timed so, release 1.1's tree
# reads 222.7 ps for a signed-off mean of 197.4 ps, and a trial layout of
# this one read 223.5 ps for 198.2 ps: the same 25.3 ps apart. In up to
# three passes the cells that reach the most registers go first, one cell
# larger a pass; a change stands only if it brings the mean earlier. With
# CTS_TRIM_GATES set the clock gates take part too, from ICGx2 up to ICGx4.
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc trim_mean_insertion {mean_target} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ladder {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
    BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  estimate_parasitics -placement
  set pins [register_clock_pins]
  set mean [mean_arrival $pins]
  puts [format "lp_cts: mean clock arrival %.1f ps at SS on estimated wires, target %.1f" $mean $mean_target]
  if {$mean <= $mean_target} {
    return
  }
  # Registers reached by each clock buffer, and by each clock gate where the
  # gates take part
  set gate_ladder {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL}
  set gates [lp_setting CTS_TRIM_GATES 0]
  set reach {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {!([string match clkbuf_* [$inst getName]] && [lsearch -exact $ladder $master] >= 0) &&
        !($gates && [lsearch -exact $gate_ladder $master] >= 0)} {
      continue
    }
    set output [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]
    set count 0
    set nets [list [[$inst findITerm $output] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[$load findITerm GCLK] ne "NULL"} {
          lappend nets [[$load findITerm GCLK] getNet]
        } elseif {[string match clkbuf_* [$load getName]]} {
          lappend nets [[$load findITerm Y] getNet]
        } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
          incr count
        }
      }
    }
    lappend reach [list $inst $count]
  }
  set upsized 0
  for {set pass 0} {$pass < 3 && $mean > $mean_target} {incr pass} {
    set gained 0
    foreach entry [lsort -integer -decreasing -index 1 $reach] {
      if {$mean <= $mean_target} {
        break
      }
      lassign $entry inst count
      set master [[$inst getMaster] getName]
      set cells [expr {[string match ICG* $master] ? $gate_ladder : $ladder}]
      set step [lsearch -exact $cells $master]
      if {$step < 0 || $step == [llength $cells] - 1} {
        continue
      }
      $inst swapMaster [$db findMaster [lindex $cells [expr {$step + 1}]]]
      set trial [mean_arrival $pins]
      if {$trial < $mean - 0.01} {
        set mean $trial
        incr upsized
        incr gained
      } else {
        $inst swapMaster [$db findMaster $master]
      }
    }
    if {$gained == 0} {
      break
    }
  }
  estimate_parasitics -placement
  set mean [mean_arrival $pins]
  puts [format "lp_cts: %d clock buffers and gates on the next larger cell, mean clock arrival %.1f ps" $upsized $mean]
}

# LEAVES SIZED TO THEIR LOAD
# With CTS_LEAF_SLEW set, each buffer of the clk tree that drives registers
# alone takes the smallest SLVT buffer whose slew at its registers stays
# within CTS_LEAF_SLEW ps at SS on estimated wires, in place of the cell that
# the tree builder gave it; the leaves of the slot gates are left as the
# grade's step made them.
proc size_leaves_to_load {slew_target} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ladder {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
    BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  set slot_leaves {}
  foreach gate [$block getInsts] {
    if {[string match u_ingress.u_slot*_gate.u_icg [$gate getName]]} {
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        dict set slot_leaves [[$iterm getInst] getName] 1
      }
    }
  }
  estimate_parasitics -placement
  set resized 0
  set leaves 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clkbuf_* [$inst getName]] || [lsearch -exact $ladder $master] < 0 ||
        [dict exists $slot_leaves [$inst getName]]} {
      continue
    }
    set loads {}
    set registers_only 1
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK" || [[$iterm getInst] findITerm GCLK] ne "NULL"} {
        set registers_only 0
      }
      lappend loads [get_pins [pin_name $iterm]]
    }
    if {!$registers_only || [llength $loads] == 0} {
      continue
    }
    incr leaves
    foreach cell $ladder {
      $inst swapMaster [$db findMaster $cell]
      set worst 0.0
      foreach pin $loads {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst <= $slew_target || $cell eq $master} {
        break
      }
    }
    if {$cell ne $master} {
      incr resized
    }
  }
  estimate_parasitics -placement
  puts "lp_cts: $resized of $leaves leaf buffers sized to their load within $slew_target ps"
}

# EARLY LEAVES ON LVT
# With CTS_EARLY_LEAF_VT set, a leaf buffer whose registers are all clocked
# earlier than the mean takes the LVT cell of its size, where its latest
# register stays earlier than the mean: the SLVT leaves leak about five
# times as much at SS, and those registers lose only time they had to spare.
proc early_leaves_to_lvt {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  estimate_parasitics -placement
  set pins [register_clock_pins]
  set mean [mean_arrival $pins]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clkbuf_* [$inst getName]] || ![regexp {^(BUFx\w+)_ASAP7_75t_SL$} $master -> base]} {
      continue
    }
    set loads {}
    set registers_only 1
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK" || [[$iterm getInst] findITerm GCLK] ne "NULL" ||
          [[[$iterm getInst] getMaster] isBlock]} {
        set registers_only 0
      }
      lappend loads [get_pins [pin_name $iterm]]
    }
    if {!$registers_only || [llength $loads] == 0} {
      continue
    }
    set lvt [$db findMaster ${base}_ASAP7_75t_L]
    if {$lvt eq "NULL"} {
      continue
    }
    $inst swapMaster $lvt
    set latest 0.0
    foreach pin $loads {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    if {$latest < $mean} {
      incr swapped
    } else {
      $inst swapMaster [$db findMaster $master]
    }
  }
  estimate_parasitics -placement
  puts [format "lp_cts: %d leaf buffers clocked before the mean of %.1f ps on LVT, mean now %.1f ps" $swapped $mean \
    [mean_arrival $pins]]
}

# SLOT GATE LEAVES
# The ingress capture registers take the grade's stronger slot gate leaves.
# The grade's step moves each buffer of the slot gate trees from BUFx8 up by
# one cell, and this layout's trees are built from BUFx4f up, so their
# smaller buffers first take BUFx8, the smallest cell of the grade's trees.
proc slot_leaves_from_grade {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set raised 0
  foreach gate [$block getInsts] {
    if {![string match u_ingress.u_slot*_gate.u_icg [$gate getName]]} {
      continue
    }
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match clkbuf_* [$inst getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
          if {[[$inst getMaster] getName] in {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}} {
            $inst swapMaster [$db findMaster BUFx8_ASAP7_75t_SL]
            incr raised
          }
        }
      }
    }
  }
  puts "lp_cts: $raised buffers of the slot gate trees on BUFx8 ahead of the grade's step"
}

rename after_tree grade_after_tree
proc after_tree {} {
  slot_leaves_from_grade
  grade_after_tree
  set slew [lp_setting CTS_LEAF_SLEW {}]
  if {$slew ne {}} {
    size_leaves_to_load $slew
  }
  if {[lp_setting CTS_EARLY_LEAF_VT 0]} {
    early_leaves_to_lvt
  }
}

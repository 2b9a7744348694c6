# SCAN FLOP SWAP
# Each DFFHQN flop becomes the SDFH of the same drive and Vt. The reset
# synchronizers' stages keep their asynchronous clear and stay out.
proc swap_scan_flops {exclude_patterns} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
      continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $exclude_patterns {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {$excluded} {
      continue
    }

    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    set pin_nets {}
    foreach pin {D CLK QN} {
      dict set pin_nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $pin_nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
}

# CHAIN ORDER
# A chain walks north up the west half of its strip and back south down the
# east half, so that both of its ends lie near the south edge.
proc order_chain {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -real -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  set chain {}
  foreach flop [concat $west $east] {
    lappend chain [lindex $flop 0]
  }
  return $chain
}

proc strip_chains {flops count} {
  set by_x [lsort -real -index 1 $flops]
  set total [llength $by_x]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend chains [order_chain [lrange $by_x $first $last]]
  }
  return $chains
}

# SYNCHRONIZER FIRST STAGES
# The synchronizer wrappers' first stages are known by name; besides, a flop
# whose D comes, through buffers or inverters at most, from a register of
# another clock is taken for one.
proc is_first_stage {inst domain_of} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set driver_inst [$driver getInst]
    set driver_name [$driver_inst getName]
    if {[dict exists $domain_of $driver_name]} {
      return [expr {[dict get $domain_of $driver_name] ne [dict get $domain_of [$inst getName]]}]
    }
    set inputs {}
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# STITCHING
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc stitch_chain {block index chain first_stages} {
  # Keep the chain's last flop off a synchronizer's first stage.
  set last [lindex $chain end]
  if {[dict exists $first_stages [$last getName]]} {
    for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
      set flop [lindex $chain $k]
      if {![dict exists $first_stages [$flop getName]]} {
        set chain [lreplace $chain $k $k]
        lappend chain $flop
        break
      }
    }
  }

  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }
  # The scan output's tie cell goes once the port leaves it.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  }
  $scan_out connect $previous
  return $chain
}

# SCAN ENABLE TREE
# A buffer for each chain feeds a leaf buffer for each run of flops along it.
proc build_scan_enable_tree {block chains buffer_master leaf_size} {
  set scan_en [port_net $block scan_en]
  set buffers 0
  set index 0
  foreach chain $chains {
    set trunk_net [odb::dbNet_create $block "scan_en_chain$index"]
    set trunk [odb::dbInst_create $block $buffer_master "scan_en_chain${index}_buf"]
    [$trunk findITerm A] connect $scan_en
    [$trunk findITerm Y] connect $trunk_net
    set trunk_x 0
    set trunk_y 0
    set leaves 0
    for {set first 0} {$first < [llength $chain]} {incr first $leaf_size} {
      set run [lrange $chain $first [expr {$first + $leaf_size - 1}]]
      set leaf_net [odb::dbNet_create $block "scan_en_chain${index}_$leaves"]
      set leaf [odb::dbInst_create $block $buffer_master "scan_en_chain${index}_${leaves}_buf"]
      [$leaf findITerm A] connect $trunk_net
      [$leaf findITerm Y] connect $leaf_net
      set sum_x 0
      set sum_y 0
      foreach inst $run {
        [$inst findITerm SE] connect $leaf_net
        lassign [inst_centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set leaf_x [expr {$sum_x / [llength $run]}]
      set leaf_y [expr {$sum_y / [llength $run]}]
      $leaf setLocation $leaf_x $leaf_y
      $leaf setPlacementStatus PLACED
      set trunk_x [expr {$trunk_x + $leaf_x}]
      set trunk_y [expr {$trunk_y + $leaf_y}]
      incr leaves
    }
    $trunk setLocation [expr {$trunk_x / $leaves}] [expr {$trunk_y / $leaves}]
    $trunk setPlacementStatus PLACED
    incr buffers [expr {$leaves + 1}]
    incr index
  }
  puts "scan: scan_en drives $buffers buffers"
}

proc stitch_scan_chains {clock_chains first_stage_patterns} {
  set block [ord::get_db_block]

  # Scan flops by clock
  set domain_of {}
  set flops_of {}
  foreach {clock count} $clock_chains {
    dict set flops_of $clock {}
    foreach cell [all_registers -clock $clock -cells] {
      set inst [$block findInst [get_full_name $cell]]
      dict set domain_of [$inst getName] $clock
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [inst_centre $inst] x y
      dict lappend flops_of $clock [list $inst $x $y]
    }
  }
  set first_stages {}
  dict for {name clock} $domain_of {
    set inst [$block findInst $name]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set named 0
    foreach pattern $first_stage_patterns {
      if {[string match $pattern $name]} {
        set named 1
      }
    }
    if {$named || [is_first_stage $inst $domain_of]} {
      dict set first_stages $name 1
    }
  }
  puts "scan: [dict size $first_stages] synchronizer first stages kept off the chain ends"

  # Chains by location
  # Each clock takes the next scan ports in index order; within a clock the
  # strips from west to east take its ports in the order of their pins.
  set chains {}
  set next 0
  foreach {clock count} $clock_chains {
    set ports {}
    for {set index $next} {$index < $next + $count} {incr index} {
      lappend ports [list $index [[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin]]
    }
    set strips [strip_chains [dict get $flops_of $clock] $count]
    foreach port [lsort -integer -index 1 $ports] chain $strips {
      set index [lindex $port 0]
      set chain [stitch_chain $block $index $chain $first_stages]
      lappend chains $chain
      puts "scan: chain $index on $clock, [llength $chain] flops"
    }
    incr next $count
  }
  build_scan_enable_tree $block $chains [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] 32
}

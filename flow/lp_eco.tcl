# RELEASE 1.3 ECO STEP
# Sourced by the ECO stage. The stage opens the routed database even where
# nothing misses, so that this step always runs.
set eco_always 1

# SIZING AND THRESHOLD RECOVERY
# After the stage's setup repair and before its hold repair, each cell that
# repair made larger or faster than synthesis made it goes back down where
# the router's extracted setup slack stays at least recover_margin: the
# stage's own setup margin, so that sign-off's extraction keeps the +30 ps
# goal, and no later repair undoes the change. A cell of the synthesized
# netlist first tries its synthesized cell, then its present size at the
# synthesized threshold, then the synthesized size at its present threshold.
# A cell that repair added, or that synthesis placed, on SLVT or LVT tries the
# RVT cell of its size, then the LVT one: the cells' leakage at SS is a target
# of its own, and most of it is in the low thresholds. Each trial is timed at once; the change stands if the worst setup
# slack through the cell, and through each cell that drives it, is at least
# recover_margin and the cell's output slew stays under recover_slew.
# A register is judged at its data pins and output, not at its clock pin.
# Clock tree cells and gates, hold and port buffers and the scan enable tree
# are left as they are. The cells with the most slack are tried first.
# LP_RECOVER_MARGIN sets another margin for a layout whose sign-off keeps
# more setup slack than its goal.
set recover_margin 40
if {[info exists ::env(LP_RECOVER_MARGIN)] && $::env(LP_RECOVER_MARGIN) ne ""} {
  set recover_margin $::env(LP_RECOVER_MARGIN)
}
set recover_slew 100

proc synthesized_masters {files} {
  set masters {}
  foreach file $files {
    set handle [open $file]
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL))\s+\\?(\S+)\s*\(} $line -> master name]} {
        dict set masters $name $master
      }
    }
    close $handle
  }
  return $masters
}

proc cell_parts {master} {
  # {base threshold}, as {NAND2x1 R} for NAND2x1_ASAP7_75t_R
  if {[regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

proc worst_through {inst} {
  # Worst setup slack at the cell's outputs and at its drivers' outputs
  set worst 1e30
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend pins $iterm
    } elseif {[$iterm isInputSignal]} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        lappend pins $driver
      }
    }
  }
  foreach iterm $pins {
    set slack [get_property [get_pins [pin_name $iterm]] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc output_slew {inst} {
  set slew 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set value [get_property [get_pins [pin_name $iterm]] slew_max]
      if {$value > $slew} {
        set slew $value
      }
    }
  }
  return $slew
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc recover_power {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set synthesized [synthesized_masters $::env(SYNTH_NETLIST_FILES)]
  set candidates {}
  set skipped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set parts [cell_parts $master]
    if {$parts eq {} || [$inst isDoNotTouch] ||
        [regexp {^(clkbuf_|clknet_|hold|port_buffer|scan_en|ICG)} $name] || [string match ICG* $master]} {
      continue
    }
    lassign $parts base vt
    set trials {}
    if {[dict exists $synthesized $name] && [dict get $synthesized $name] ne $master} {
      set original [dict get $synthesized $name]
      lassign [cell_parts $original] original_base original_vt
      lappend trials $original ${base}_ASAP7_75t_$original_vt ${original_base}_ASAP7_75t_$vt
    } elseif {$vt ne "R"} {
      # A cell that repair added, or that synthesis gave a lower threshold
      lappend trials ${base}_ASAP7_75t_R
      if {$vt eq "SL"} {
        lappend trials ${base}_ASAP7_75t_L
      }
    } else {
      continue
    }
    set masters {}
    foreach trial [lsort -unique $trials] {
      if {$trial ne $master && [$db findMaster $trial] ne "NULL"} {
        lappend masters $trial
      }
    }
    # Keep the order of preference
    set ordered {}
    foreach trial $trials {
      if {$trial in $masters && $trial ni $ordered} {
        lappend ordered $trial
      }
    }
    if {[llength $ordered] == 0} {
      incr skipped
      continue
    }
    set slack [worst_through $inst]
    if {$slack < $::recover_margin} {
      continue
    }
    lappend candidates [list $inst $slack $ordered]
  }
  puts "eco: [llength $candidates] cells larger or faster than synthesis made them, or on a low threshold, have $::recover_margin ps of setup slack or more"

  set changed 0
  set by_kind [dict create size 0 vt 0 both 0]
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate inst slack trials
    set master [$inst getMaster]
    lassign [cell_parts [$master getName]] base vt
    foreach trial $trials {
      $inst swapMaster [$db findMaster $trial]
      if {[worst_through $inst] >= $::recover_margin && [output_slew $inst] <= $::recover_slew} {
        lassign [cell_parts $trial] trial_base trial_vt
        set kind [expr {$trial_base ne $base && $trial_vt ne $vt ? "both" : ($trial_base ne $base ? "size" : "vt")}]
        dict incr by_kind $kind
        incr changed
        set master ""
        break
      }
      $inst swapMaster $master
    }
  }
  puts "eco: $changed cells taken back down ([dict get $by_kind size] in size, [dict get $by_kind vt] in threshold, [dict get $by_kind both] in both)"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
}

# LP_RECOVER=0 leaves every cell as repair left it, for a run that measures
# the other means alone.
proc before_hold {} {
  if {[info exists ::env(LP_RECOVER)] && !$::env(LP_RECOVER)} {
    puts "eco: no cell taken back down"
    return
  }
  recover_power
}

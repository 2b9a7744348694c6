# READY PORT REGISTERS
# The ready register and the port-reset stage register that launch
# ingress_ready move beside the gate that drives the port, ahead of the tree:
# placement left the stage register 32 um away, which cost a repeater. Both
# take the SLVT flavour of their cell, since repair does not size registers
# and the window leaves their taps little room.
proc before_tree {} {
  set block [ord::get_db_block]
  set net [[$block findBTerm ingress_ready] getNet]
  set gate [[$net getFirstOutput] getInst]
  while {[regexp {^BUF} [[$gate getMaster] getName]]} {
    set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
  }
  lassign [$gate getLocation] x y
  set moved {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [[$driver getInst] findITerm CLK] eq "NULL" &&
           [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver ne "NULL" && [[$driver getInst] findITerm CLK] ne "NULL"} {
      set register [$driver getInst]
      $register setLocation $x $y
      regsub {_ASAP7_75t_(R|L|SL)$} [[$register getMaster] getName] _ASAP7_75t_SL slvt
      $register swapMaster [[ord::get_db] findMaster $slvt]
      lappend moved [$register getName]
    }
  }
  if {[llength $moved] != 2} {
    error "cts: [llength $moved] registers found behind the ingress_ready gate [$gate getName], 2 expected"
  }
  detailed_placement
  puts "cts: [join $moved {, }] moved beside the ingress_ready gate [$gate getName]"
}

# SLOT GATE LEAVES
# The ingress capture registers hang behind the two slot gates, and at FF
# they were clocked late against the mean, so the ingress inputs took most of
# the hold buffers. The buffers that feed the gates and every buffer of their
# gated trees take the next stronger SLVT cell.
proc after_tree {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set stronger {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
    BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  set upsized 0
  foreach gate [$block getInsts] {
    if {![string match u_ingress.u_slot*_gate.u_icg [$gate getName]]} {
      continue
    }
    set buffers [list [[[$gate findITerm CLK] getNet] getFirstOutput]]
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match clkbuf_* [$inst getName]]} {
          lappend buffers [$inst findITerm Y]
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    foreach output $buffers {
      set inst [$output getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $stronger $master]} {
        $inst swapMaster [$db findMaster [dict get $stronger $master]]
        incr upsized
      }
    }
  }
  estimate_parasitics -placement
  puts "cts: $upsized buffers of the slot gate trees on the next stronger cell"
}

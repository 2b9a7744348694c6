read_db $::env(START_DB)
set block [ord::get_db_block]

# Returns the net at the root of a pin's net, through buffers and inverters, with the number of inversions
# on the way.
proc buffered_root {net} {
  set inversions 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName] -> kind]} {
      return [list [$net getName] $inversions]
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# REGISTER AND COPY
set copy [$block findInst $::env(COPY_NAME)]
set sources [lsearch -inline -all -glob [lmap inst [$block getInsts] {$inst getName}] $::env(COPY_SOURCE)]
if {$copy eq "NULL" || [llength $sources] != 1} {
  puts "FAIL fold: [expr {$copy eq "NULL" ? 0 : 1}] copies named $::env(COPY_NAME) and [llength $sources] registers matching $::env(COPY_SOURCE), one each expected"
  exit 1
}
set source [$block findInst [lindex $sources 0]]

# The copy must be the same kind of flop as the register, and its next state, scan enable and clock must come
# from the same nets through buffers and inverters of the same parity.
set failures 0
regsub {_ASAP7_75t_(R|L|SL)$} [[$copy getMaster] getName] {} copy_cell
regsub {_ASAP7_75t_(R|L|SL)$} [[$source getMaster] getName] {} source_cell
if {$copy_cell ne $source_cell} {
  puts "FAIL fold: the copy is a $copy_cell and the register a $source_cell"
  incr failures
}
set roots {}
foreach pin {D SE CLK} {
  lassign [buffered_root [[$copy findITerm $pin] getNet]] copy_root copy_inversions
  lassign [buffered_root [[$source findITerm $pin] getNet]] source_root source_inversions
  if {$copy_root ne $source_root || $copy_inversions % 2 != $source_inversions % 2} {
    puts "FAIL fold: the copy's $pin comes from $copy_root through $copy_inversions inverters, the register's\
      from $source_root through $source_inversions"
    incr failures
  }
  lappend roots "$pin $source_root"
}
if {$failures} {
  exit 1
}
puts "PASS fold: [$copy getName] takes its pins from the nets of [$source getName]: [join $roots {, }]"

# FOLD
# Every reader of the copy goes back to the register. The scan chain through the copy then starts again at
# the register, which the proof does not see, since it holds scan_en at 0.
set source_net [[$source findITerm QN] getNet]
set copy_net [[$copy findITerm QN] getNet]
set readers 0
foreach iterm [$copy_net getITerms] {
  if {[$iterm getInst] eq $copy} {
    continue
  }
  $iterm disconnect
  $iterm connect $source_net
  incr readers
}
odb::dbInst_destroy $copy
puts "fold: $readers readers of the copy moved, the netlist written to $::env(OUTPUT_NETLIST)"
write_verilog $::env(OUTPUT_NETLIST)

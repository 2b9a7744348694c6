source [file join [file dirname [info script]] setup.tcl]

# PARASITICS
foreach corner {SS FF} {
  read_spef -corner $corner $::env(NEW_PATHS_SPEF)
}
set_propagated_clock [all_clocks]

# NEW PATHS
# Every path through a spare cell that the ECO wired in: the worst setup at SS and the worst hold at FF.
set setup_min $::env(NEW_PATHS_SETUP_MIN)
set hold_min $::env(NEW_PATHS_HOLD_MIN)
set mode $::env(NEW_PATHS_MODE)
set failed 0
foreach pin $::env(NEW_PATHS_PINS) {
  if {[get_pins -quiet $pin] eq ""} {
    puts "new paths: FAIL $pin is not in the design"
    incr failed
    continue
  }
  set setup_path [find_timing_paths -through [get_pins $pin] -path_delay max -corner SS]
  set hold_path [find_timing_paths -through [get_pins $pin] -path_delay min -corner FF]
  if {$setup_path eq "" || $hold_path eq ""} {
    puts "new paths: FAIL $mode $pin has no timed path"
    incr failed
    continue
  }
  set setup [get_property $setup_path slack]
  set hold [get_property $hold_path slack]
  set setup_end [get_full_name [get_property $setup_path endpoint]]
  set hold_end [get_full_name [get_property $hold_path endpoint]]
  set verdict PASS
  if {$setup < $setup_min || $hold < $hold_min} {
    set verdict FAIL
    incr failed
  }
  puts [format "new paths: %s %-5s %-18s setup SS %7.1f ps (%s)  hold FF %6.1f ps (%s)" \
    $verdict $mode $pin $setup $setup_end $hold $hold_end]
}

# WORST PATHS
foreach pin [lrange $::env(NEW_PATHS_PINS) end-1 end] {
  report_checks -through [get_pins $pin] -path_delay max -corner SS -fields {slew cap fanout}
  report_checks -through [get_pins $pin] -path_delay min -corner FF -fields {slew cap fanout}
}

if {$failed} {
  puts "new paths: FAIL $failed of [llength $::env(NEW_PATHS_PINS)] pins miss +$setup_min ps of setup or +$hold_min ps of hold"
  exit 1
}
puts "new paths: PASS every path through the wired spares keeps +$setup_min ps of setup at SS and +$hold_min ps of hold at FF"

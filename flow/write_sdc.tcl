# The mode's SDC is read against the built tree once sign-off's parasitics are in, so that each budget's
# reference register sits at the mean clock arrival of the routed layout. The setup reads no SDC here.
set clock_tree_built 1
set mode_sdc $::env(SDC_FILE)
set ::env(SDC_FILE) /dev/null
source [file join [file dirname [info script]] setup.tcl]

set views $::env(VIEW_DIR)
foreach corner $corners {
  read_spef -corner $corner $views/eag_$corner.spef
}
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# CLOCK GATES HELD OPEN
# The kit's clock gate view has the rising edge of GCLK only on its arc without a condition, which OpenSTA drops
# once ENA or SE is known to be 1, so a gate held open by case analysis passes no clock and its registers go
# untimed. Such a case analysis is set instead on every load of the input's buffer tree except the clock gates,
# which are left unknown and pass the clock while every other pin keeps its value.
set held_gate_pins {}
foreach gate [get_cells -hierarchical -filter "is_clock_gate == true"] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      dict set held_gate_pins [get_full_name $pin] 1
    }
  }
}

foreach port [all_inputs] {
  if {[sta::pin_case_logic_value [sta::find_pin [get_full_name $port]]] eq "X"} {
    continue
  }
  set nets [get_nets -of_objects $port]
  set loads {}
  set gate_loads 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[dict exists $held_gate_pins [get_full_name $pin]]} {
        incr gate_loads
      } else {
        dict lappend loads [sta::pin_sim_logic_value $pin] $pin
      }
    }
  }
  if {$gate_loads == 0} {
    continue
  }
  unset_case_analysis $port
  dict for {value pins} $loads {
    set_case_analysis $value $pins
  }
  puts "Case analysis on [get_full_name $port] is set on its [llength [concat {*}[dict values $loads]]] loads other than the\
    $gate_loads clock gate pins that it held at 1, which are left unknown so that the gates pass the clock."
}

foreach name [dict keys $held_gate_pins] {
  if {[sta::pin_sim_logic_value [sta::find_pin $name]] eq "1"} {
    error "$name is still held at 1, so its clock gate passes no clock edge"
  }
}

set sdc $views/eag_$::env(VIEW_MODE).sdc
write_sdc -no_timestamp $sdc

# The writer names the slow corner's library in set_driving_cell, and a session at the fast corner has no
# library of that name. Without it the driver is taken from the corner that is read.
set file [open $sdc]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
set file [open $sdc w]
puts -nonewline $file $text
close $file

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# ACTIVITY
# The power virus's toggle rates on the layout's netlist, as sign-off's power
# check wrote them, and wires estimated from the placement.
# The file sets each pin through two setters that this session lacks, so
# they are given here. Its rates are per second and the session's time unit
# is the picosecond.
namespace eval ::so {}
proc sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
}
proc sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
}
source $::env(ACTIVITY_TCL)
estimate_parasitics -placement
report_power -corner TT -digits 4

# LAYER RESISTANCE
# The kit gives M8 and M9 no resistance, which stops the analysis; they take
# M7's 0.4 ohm a square at their own width.
set_layer_rc -layer M8 -resistance 1.0e-02 -capacitance 1.4e-01
set_layer_rc -layer M9 -resistance 1.0e-02 -capacitance 1.4e-01

# SRAM POWER
# Sign-off's adjustment for each macro on the power virus (MACRO_EXTRA_MW)
# comes on top of its Liberty power, as in sign-off's power figure.
set extra [expr {$::env(MACRO_EXTRA_MW) * 1e-3}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] end]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power + $extra}] -corner TT
  }
}

# WORST PIN
# The pin of the voltage file farthest from the source voltage, as drop,
# x, y and instance. A line that does not parse stops the estimate.
proc worst_pin {path volts} {
  set handle [open $path]
  if {![string match "Instance,*" [gets $handle]]} {
    error "estimate: $path has no header"
  }
  set worst {}
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    lassign $fields instance terminal layer x y voltage
    if {[llength $fields] != 6 || ![string is double -strict $voltage] || ![string is double -strict $y]} {
      error "estimate: unreadable line in $path: $line"
    }
    set drop [expr {abs($volts - $voltage)}]
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop $x $y $instance]
    }
  }
  close $handle
  if {$worst eq ""} {
    error "estimate: $path holds no pins"
  }
  return $worst
}

# STATIC DROP
# One run for each set of a rail's feed points in the phase list, which
# phases with the same feed points share. Only each run's worst pin is kept,
# since a voltage file holds every supply pin of the layout.
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0

set phases [open $reports/phases.txt]
set nets [lrange [gets $phases] 3 end]
set sets {}
while {[gets $phases line] >= 0} {
  foreach net $nets name [lrange $line 2 end] {
    dict set sets $name $net
  }
}
close $phases

set drops [open $reports/drops.tsv w]
dict for {name net} $sets {
  set start [clock milliseconds]
  analyze_power_grid -net $net -corner TT -vsrc $reports/$name.vsrc -voltage_file $reports/voltage.csv
  set source [open $reports/$name.vsrc]
  set volts [string trim [lindex [split [gets $source] ,] 3]]
  close $source
  puts $drops [join [list $name {*}[worst_pin $reports/voltage.csv $volts]] \t]
  flush $drops
  puts "estimate: $name on $net in [expr {[clock milliseconds] - $start}] ms"
}
close $drops
file delete $reports/voltage.csv
puts "estimate: [dict size $sets] runs done"

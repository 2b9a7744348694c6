source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# ACTIVITY
# The power virus's toggle rates on the placed netlist, as sign-off's power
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

# STATIC DROP
# One run a rail and bump offset, fed at the feed points of that offset.
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach offset $::env(BUMP_OFFSETS) {
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner TT -vsrc $reports/${net}_${offset}.vsrc \
      -voltage_file $reports/${net}_${offset}.voltage.csv
    puts "estimate: offset $offset $net done"
  }
}

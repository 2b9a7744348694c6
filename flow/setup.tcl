set platform $::env(PLATFORM_DIR)
set macro_master fakeram_256x128
if {[info exists ::env(MACRO_MASTER)]} {
  set macro_master $::env(MACRO_MASTER)
}

# LIBRARIES
# A hand-off view takes one corner a session, named by VIEW_CORNER.
set corners {SS FF}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners $::env(VIEW_CORNER)
}
define_corners {*}$corners
source [file join [file dirname [info script]] libraries.tcl]
foreach corner $corners {
  foreach file [liberty_files $platform $corner] {
    read_liberty -corner $corner $file
  }
}

# DESIGN
if {[info exists ::env(START_DB)]} {
  read_db $::env(START_DB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/$macro_master.lef
  read_verilog $::env(SYNTH_NETLIST_FILES)
  link_design $::env(DESIGN_NAME)
}

# CONSTRAINTS
# Messages are kept for the constraint gate in checks.tcl.
with_output_to_variable sdc_messages {read_sdc $::env(SDC_FILE)}
puts -nonewline $sdc_messages
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# PARASITICS
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# ROUTING LAYERS
# The floorplan sets them once its tracks exist.
proc set_layout_routing_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
if {[info exists ::env(START_DB)]} {
  set_layout_routing_layers
}

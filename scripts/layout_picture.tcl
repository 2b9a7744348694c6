set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [expr {[info exists ::env(MACRO_MASTER)] ? $::env(MACRO_MASTER) : "fakeram_256x128"}] {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# VIEW
# Cells and macros without the wiring and the taps: at this scale the power
# grid would hide the placement.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
if {[info exists ::env(LAYOUT_LAYERS)]} {
  foreach layer $::env(LAYOUT_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
}

set block [ord::get_db_block]

# MARKED CELLS
# Cells listed in LAYOUT_MARK are highlighted: spare cells in one colour, the
# others in another.
if {[info exists ::env(LAYOUT_MARK)]} {
  set mark_file [open $::env(LAYOUT_MARK)]
  foreach name [split [string trim [read $mark_file]] \n] {
    set group [expr {[string match spare_* $name] ? 1 : 0}]
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      gui::highlight_inst [$inst getName] $group
    }
  }
  close $mark_file
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width 900
if {[info exists ::env(LAYOUT_WIDTH)]} {
  set width $::env(LAYOUT_WIDTH)
}
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
if {[info exists ::env(LAYOUT_AREA)]} {
  set area $::env(LAYOUT_AREA)
}
save_image -width $width -area $area $::env(LAYOUT_PNG)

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

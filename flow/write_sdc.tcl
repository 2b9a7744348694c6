# The mode's SDC is read against the built tree, so that the port budgets count from its mean arrival.
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_DIR)/eag_$::env(VIEW_MODE).sdc

set constraints [file dirname [file dirname [info script]]]
set core_period 1000
set apb_period 10000
source [file join $constraints clocks.sdc]

# BUDGETS
# Test controls stay free here, so that placement and repair also see the shift and bypass paths.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Ready counts from the clock pin, so the tree's insertion is spent inside the ingress window.
set ready_edge [list -clock clk]
set ingress_budget 650
set egress_budget 450
set apb_budget 4000
set bist_budget 450

foreach part {ingress egress apb test crossings} {
    source [file join $constraints $part.sdc]
}

# TEST MODE
# test_mode is set before the clocks start and holds while they run, and every sign-off mode fixes it by case
# analysis. This bound only keeps its paths into the reset bypass and the forced handshake outputs timed here.
set_max_delay -ignore_clock_latency -from [get_ports test_mode] $apb_period

# No hold check on the static test mode, which never changes while the clocks run.
set_false_path -hold -from [get_ports test_mode]

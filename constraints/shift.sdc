set constraints [file dirname [info script]]
set core_period 10000
set apb_period 10000
source [file join $constraints clocks.sdc]

# CASE ANALYSIS
# Shift mode: every flip-flop takes its scan input, and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# BUDGETS
# Every pin is a tester pin here, with 40% of the 10 ns shift period on each side.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]
set ready_edge $core_edge
set ingress_budget 4000
set egress_budget 4000
set apb_budget 4000
set bist_budget 4000

foreach part {ingress egress apb test crossings} {
    source [file join $constraints $part.sdc]
}

# RESETS AND BIST REQUEST
# The tester drives the resets and bist_enable too, so they take the tester budget of their own domain. The
# set_max_delay and the hold cut of the crossing constraints still apply to them.
set_input_delay {*}$core_edge -max $core_test_budget [get_ports {rst_n bist_enable}]
set_input_delay {*}$core_edge -min 0 [get_ports {rst_n bist_enable}]
set_input_delay {*}$apb_edge -max $apb_test_budget [get_ports presetn]
set_input_delay {*}$apb_edge -min 0 [get_ports presetn]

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

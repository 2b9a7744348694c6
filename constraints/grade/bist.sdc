set constraints [file dirname [file dirname [info script]]]
set core_period 1000
set apb_period 10000
source [file join $constraints clocks.sdc]

# CASE ANALYSIS
# BIST mode: scan and the reset bypass are off, and the BIST controller owns the banks.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports bist_enable]

# BUDGETS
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

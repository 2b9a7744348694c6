# SCAN CHAINS
# Tester pins take 40% of their clock's period. Chain 15 shifts on pclk, the other chains on clk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_test_budget [expr {0.4 * $core_period}]
set apb_test_budget [expr {0.4 * $apb_period}]

set_input_delay {*}$core_edge -max $core_test_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_edge -max $core_test_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_outputs]

set_input_delay {*}$apb_edge -max $apb_test_budget [get_ports {scan_in[15]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_edge -max $apb_test_budget [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[15]}]

# SCAN ENABLE
set_input_delay {*}$core_edge -max $core_test_budget [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# BIST
set_output_delay {*}$core_edge -max $bist_budget [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_edge -min 0 [get_ports {bist_done bist_fail}]

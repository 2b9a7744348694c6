# EGRESS
set egress_outputs [get_ports {egress_valid egress_data[*] egress_node[*] egress_row[*] egress_last}]
set_output_delay {*}$core_edge -max $egress_budget $egress_outputs
set_output_delay {*}$core_edge -min 0 $egress_outputs

set_input_delay {*}$core_edge -max $egress_budget [get_ports egress_ready]
set_input_delay {*}$core_edge -min 0 [get_ports egress_ready]

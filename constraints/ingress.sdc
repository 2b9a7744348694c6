# INGRESS
set ingress_inputs [get_ports {ingress_valid ingress_message[*] ingress_weight[*] ingress_node[*] ingress_row[*] ingress_last}]
set_input_delay {*}$core_edge -max $ingress_budget $ingress_inputs
set_input_delay {*}$core_edge -min 0 $ingress_inputs

set_output_delay {*}$ready_edge -max $ingress_budget [get_ports ingress_ready]
set_output_delay {*}$ready_edge -min 0 [get_ports ingress_ready]

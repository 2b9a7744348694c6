# APB
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$apb_edge -max $apb_budget $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs

set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_edge -max $apb_budget $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_timing_derate -late 1.05

# INPUTS
# Register outputs of release 1.0 arrive about 150 ps after the edge. ingress_valid comes from its port
# buffer, after the port's 722 ps budget.
set core_inputs [get_ports {ready_n reset_n command_valid_n clear_flags_n link_active_n status_request_n status_acknowledge_n}]
set apb_inputs [get_ports {psel penable pwrite paddr* access_ready_n apb_active_n status_toggle_n status_taken_n core_in_reset core_answered_n read_old* error_old}]
set_input_delay 150 -clock clk $core_inputs
set_input_delay 770 -clock clk [get_ports ingress_valid]
set_input_delay 150 -clock pclk $apb_inputs
set_output_delay 0 -clock pclk [get_ports {read_new* error_new}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_clock_groups -asynchronous -group clk -group pclk

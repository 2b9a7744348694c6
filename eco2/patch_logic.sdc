# CLOCKS
create_clock -name pclk -period 10000
set_clock_uncertainty -setup 33 [all_clocks]
set_timing_derate -late 1.05

# INPUTS
# The APB inputs come from their port buffers within the port budget, the register output about 150 ps after
# the edge. The tie nets are constants.
set_input_delay 4000 -clock pclk [get_ports {psel penable pwrite paddr*}]
set_input_delay 150 -clock pclk [get_ports {access_ready_n read_old*}]
set_input_delay 0 -clock pclk [get_ports revision*]
set_output_delay 0 -clock pclk [get_ports read_new*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

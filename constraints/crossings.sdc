# RESETS
# Both resets assert asynchronously and are released through their synchronizers, or by the tester with the
# clocks stopped in test mode. Assertion must reach the synchronizer clears and the gates that force ready,
# valid and pready low within one cycle of the reset's own clock.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_max_delay -ignore_clock_latency -from [get_ports presetn] $apb_period

# No hold check on an asynchronous reset, whose release time has no relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# BIST ENABLE
# The BIST request is a level from outside the tile and enters the core through a two-flop synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports bist_enable] $core_period

# No hold check on the asynchronous BIST request, which only a synchronizer samples.
set_false_path -hold -from [get_ports bist_enable]

# CLOCK CROSSINGS
# The handshake words between pclk and clk are held while their request passes a two-flop synchronizer.
# Bounding every crossing to one core cycle keeps the skew between the bits of a word, and the delay into
# each first synchronizer stage, below the time the request takes.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $core_period

# No hold check between the asynchronous clocks, which have no fixed phase.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

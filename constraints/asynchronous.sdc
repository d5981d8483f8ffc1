# Asynchronous inputs and the register-port crossing, in every mode

# Resets
# Each reset is asserted at once into the clear pins of its own synchronizer, which releases it, so it
# belongs to no clock. The wire is bounded to one core_clk period (1.0 ns), and hold does not apply to it.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Register port
# Only the register port crosses between the two clocks: the request and acknowledge levels through
# two-flop synchronizers, address, data and read word as held words that stay stable while the level that
# qualifies them is high. Each direction is bounded to one core_clk period (1.0 ns) without clock latency, so a
# word settles before its level can leave the synchronizer, and hold is not checked across.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

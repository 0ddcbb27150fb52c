# Each mode's SDC sources this file; CLK_PERIOD_PS is the level's core clock period in ps
if {![info exists ::env(CLK_PERIOD_PS)]} { error "interfaces.sdc: CLK_PERIOD_PS is not set; each level gives its core clock period" }
set core_period $::env(CLK_PERIOD_PS)
# RESETS
# Both resets are asserted asynchronously and released through reset_sync, so only a bound on the wire to the synchronizer is kept
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The reset release is timed by the synchronizer's own stages, so a hold check at the port has no meaning
set_false_path -hold -from [get_ports rst_n]
# The ring reset is released through its own reset_sync on ring_clk
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
# The ring reset release is timed by the synchronizer's own stages
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK DOMAIN CROSSINGS
# Requests and acknowledges pass through two-flop synchronizers and the data they qualify is held until acknowledged, so each crossing path is bounded to one core cycle
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# A handshake crossing has no fixed phase to the receiving clock, so hold between the two clocks is not checked
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Status values cross back under the same handshake and are held until the ring side acknowledges
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# A handshake crossing has no fixed phase to the receiving clock, so hold between the two clocks is not checked
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Clocks and crossings

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Crossings between clk and tck
set crossing_bound [expr {min($clk_period, $tck_period)}]

# clk and tck are asynchronous. The clk to tck paths end on a chnl_sync
# first stage or on the TAP's data register, which takes the BIST fail flags
# only while the synchronized done is high. Only the wire is bounded, to one
# period of the faster clock, and the hold check is dropped.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# The tck to clk paths end on the run synchronizer or on the BIST memory
# select, which the clk side takes only when the synchronized run rises.
# Same bound, and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

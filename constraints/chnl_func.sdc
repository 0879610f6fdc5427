# Akebia-CHNL functional mode

set clk_period 7.272
set tck_period 50.0
set scan_clk_budget [expr {0.25 * $clk_period}]
set scan_tck_budget [expr {0.25 * $tck_period}]

source constraints/chnl_clocks.sdc

# Mission mode holds test_mode low, so the clock gates and the reset
# synchronizers work from the logic and not from the pins.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in mission mode, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

source constraints/chnl_ports.sdc

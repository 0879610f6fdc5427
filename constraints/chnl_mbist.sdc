# Akebia-CHNL memory BIST mode

set clk_period 7.272
set tck_period 50.0
set scan_clk_budget [expr {0.25 * $clk_period}]
set scan_tck_budget [expr {0.25 * $tck_period}]

source constraints/chnl_clocks.sdc

# BIST runs at speed with the test pins inactive, as in mission mode, so
# the clock gates are open only by the BIST enable.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off during BIST, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

source constraints/chnl_ports.sdc

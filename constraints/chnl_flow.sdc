# Akebia-CHNL implementation constraints

# Functional periods. scan_en and test_mode get no case analysis, so that
# repair also sees the shift paths and both legs of the bypass muxes.
set clk_period 7.272
set tck_period 50.0
set scan_clk_budget [expr {0.25 * $clk_period}]
set scan_tck_budget [expr {0.25 * $tck_period}]

source constraints/chnl_clocks.sdc
source constraints/chnl_ports.sdc

# test_mode is static. It changes only when the tester enters or leaves scan,
# many cycles apart, and every sign-off mode holds it by case analysis. Its
# own paths get the 40 ns shift period as a loose bound. One clk cycle would
# load repair with a recovery path to every flop, and the clk to tck bound
# would leave no room for the 20 ns budget of the boundary register controls.
set_max_delay 40.0 -from [get_ports test_mode]

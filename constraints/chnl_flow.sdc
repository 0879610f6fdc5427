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

# rst_n reaches the reset trees directly only through the reset
# synchronizers' scan bypass, which test_mode selects and the shift mode times
# at its 40 ns period. In mission mode the pin reaches only the synchronizer,
# so the same loose bound keeps repair off the bypass leg.
set_max_delay 40.0 -from [get_ports rst_n]

# scan_en switches only in test mode, where the shift mode times it at the
# 40 ns shift period. It stays free here, so that hold repair sees the shift
# paths, and this bound keeps its 6,300-pin tree out of setup repair.
set_max_delay 40.0 -from [get_ports scan_en]

# Akebia-CHNL scan shift mode

set clk_period 40.0
set tck_period 50.0
set scan_clk_budget 10.0
set scan_tck_budget 10.0

source constraints/chnl_clocks.sdc

# Scan holds test_mode high, which opens every clock gate, takes the
# internal resets from the pins and holds the boundary register controls low.
set_case_analysis 1 [get_ports test_mode]
# Shift mode keeps scan_en high, so every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_en]

source constraints/chnl_ports.sdc

# Port budgets by interface

# Drivers and loads
set clock_ports [get_ports {clk tck}]
set data_inputs [get_ports {rst_n s_adc_* s_cfg_tdata* s_cfg_tvalid s_cfg_tlast tms tdi trst_n bsr_tdo scan_en test_mode scan_in*}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# Delays count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set jtag [at_mean_arrival tck]

# Converter input
set adc_inputs [get_ports {s_adc_tdata* s_adc_tvalid}]
set_input_delay {*}$outside -min 0.0 $adc_inputs
set_input_delay {*}$outside -max 3.3 $adc_inputs

# Reset
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$outside -max 3.6 [get_ports rst_n]

# Configuration stream
set cfg_inputs [get_ports {s_cfg_tdata* s_cfg_tvalid s_cfg_tlast}]
set_input_delay {*}$outside -min 0.0 $cfg_inputs
set_input_delay {*}$outside -max 3.6 $cfg_inputs
set_output_delay {*}$outside -min 0.0 [get_ports s_cfg_tready]
set_output_delay {*}$outside -max 2.9 [get_ports s_cfg_tready]

# Tone output
set tone_outputs [get_ports {m_tone_*}]
set_output_delay {*}$outside -min 0.0 $tone_outputs
set_output_delay {*}$outside -max 2.9 $tone_outputs

# JTAG and boundary register controls
set jtag_inputs [get_ports {tms tdi trst_n bsr_tdo}]
set jtag_outputs [get_ports {tdo bsr_select bsr_capture bsr_shift bsr_update bsr_mode}]
set_input_delay {*}$jtag -min 0.0 $jtag_inputs
set_input_delay {*}$jtag -max 20.0 $jtag_inputs
set_output_delay {*}$jtag -min 0.0 $jtag_outputs
set_output_delay {*}$jtag -max 20.0 $jtag_outputs

# Scan, clk chains and controls
set scan_clk_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -min 0.0 $scan_clk_inputs
set_input_delay {*}$outside -max $scan_clk_budget $scan_clk_inputs
set_output_delay {*}$outside -min 0.0 $scan_clk_outputs
set_output_delay {*}$outside -max $scan_clk_budget $scan_clk_outputs

# Scan, tck chain
set_input_delay {*}$jtag -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$jtag -max $scan_tck_budget [get_ports {scan_in[7]}]
set_output_delay {*}$jtag -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$jtag -max $scan_tck_budget [get_ports {scan_out[7]}]

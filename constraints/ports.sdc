# Port drivers, loads and budgets by interface

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Strip streams (west)
set strip_inputs [get_ports {strip*_valid strip*_data[*]}]
set strip_outputs [get_ports {strip*_ready}]
set_input_delay {*}$core -max 3.8 $strip_inputs
set_input_delay {*}$core -min 0.0 $strip_inputs
set_output_delay {*}$core -max 3.8 $strip_outputs
set_output_delay {*}$core -min 0.0 $strip_outputs

# Road stream (north)
set road_inputs [get_ports {road_valid road_data[*]}]
set road_outputs [get_ports road_ready]
set_input_delay {*}$core -max 4.3 $road_inputs
set_input_delay {*}$core -min 0.0 $road_inputs
set_output_delay {*}$core -max 4.3 $road_outputs
set_output_delay {*}$core -min 0.0 $road_outputs

# Result stream (east)
set result_inputs [get_ports result_ready]
set result_outputs [get_ports {result_valid result_data[*]}]
set_input_delay {*}$core -max 3.4 $result_inputs
set_input_delay {*}$core -min 0.0 $result_inputs
set_output_delay {*}$core -max 3.4 $result_outputs
set_output_delay {*}$core -min 0.0 $result_outputs

# AXI4-Lite (south, cfg_clk)
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$config -max 8.5 $axi_inputs
set_input_delay {*}$config -min 0.0 $axi_inputs
set_output_delay {*}$config -max 8.5 $axi_outputs
set_output_delay {*}$config -min 0.0 $axi_outputs

# Scan (south)
# Chain 7 holds the cfg_clk flops, so its two pins are timed on cfg_clk.
set scan_core_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_config_inputs [get_ports {scan_in[7]}]
set scan_config_outputs [get_ports {scan_out[7]}]
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] $scan_core_inputs
set_input_delay {*}$core -min 0.0 $scan_core_inputs
set_output_delay {*}$core -max [expr {0.4 * $clk_period}] $scan_core_outputs
set_output_delay {*}$core -min 0.0 $scan_core_outputs
set_input_delay {*}$config -max [expr {0.4 * $cfg_clk_period}] $scan_config_inputs
set_input_delay {*}$config -min 0.0 $scan_config_inputs
set_output_delay {*}$config -max [expr {0.4 * $cfg_clk_period}] $scan_config_outputs
set_output_delay {*}$config -min 0.0 $scan_config_outputs

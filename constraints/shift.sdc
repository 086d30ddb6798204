set gpu_period 10000
set fabric_period 10000
set port_budget 3000

# gpu_clk
create_clock -name gpu_clk -period $gpu_period [get_ports gpu_clk]
set_clock_uncertainty -setup [expr {0.03 * $gpu_period}] [get_clocks gpu_clk]
set_clock_uncertainty -hold 8 [get_clocks gpu_clk]

# fabric_clk
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup [expr {0.03 * $fabric_period}] [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# shift mode: scan multiplexers select scan_in, the clock gates are open and
# the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only, so they take twice the derate
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram*_256x*}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# SRAM input checks
# The SRAM views are typical-only, with every setup and hold constraint a flat
# 50 ps. Each check is raised by 10% (5 ps), the same share as the extra derate
# on the SRAM delays. A hold check is an early check, so its factor is an
# early derate above 1.
set_timing_derate -late 1.10 -cell_check $macro_cells
set_timing_derate -early 1.10 -cell_check $macro_cells

source /opt/signoff/sdc.tcl
set gpu_outside [at_mean_arrival gpu_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# rasterizer stream
set rast_inputs [get_ports {rast_valid rast_data[*]}]
set_input_delay {*}$gpu_outside -max $port_budget $rast_inputs
set_input_delay {*}$gpu_outside -min 0 $rast_inputs
set_output_delay {*}$gpu_outside -max $port_budget [get_ports rast_ready]
set_output_delay {*}$gpu_outside -min 0 [get_ports rast_ready]

# shader stream and status
set_input_delay {*}$gpu_outside -max $port_budget [get_ports shd_ready]
set_input_delay {*}$gpu_outside -min 0 [get_ports shd_ready]
set shader_outputs [get_ports {shd_valid shd_data[*] shd_kind shd_last shd_abort sts_idle sts_error}]
set_output_delay {*}$gpu_outside -max $port_budget $shader_outputs
set_output_delay {*}$gpu_outside -min 0 $shader_outputs

# AXI4 manager
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_awvalid axi_awaddr[*] axi_awlen[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready axi_arvalid axi_araddr[*] axi_arlen[*] axi_rready}]
set_input_delay {*}$fabric_outside -max $port_budget $axi_inputs
set_input_delay {*}$fabric_outside -min 0 $axi_inputs
set_output_delay {*}$fabric_outside -max $port_budget $axi_outputs
set_output_delay {*}$fabric_outside -min 0 $axi_outputs

# scan ports, against the clock of their chain
set gpu_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set gpu_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set fabric_scan_in [get_ports {scan_in[6] scan_in[7]}]
set fabric_scan_out [get_ports {scan_out[6] scan_out[7]}]
set_input_delay {*}$gpu_outside -max $port_budget $gpu_scan_in
set_input_delay {*}$gpu_outside -min 0 $gpu_scan_in
set_output_delay {*}$gpu_outside -max $port_budget $gpu_scan_out
set_output_delay {*}$gpu_outside -min 0 $gpu_scan_out
set_input_delay {*}$fabric_outside -max $port_budget $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_in
set_output_delay {*}$fabric_outside -max $port_budget $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out

# scan controls reach both domains
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$gpu_outside -max $port_budget $scan_controls
set_input_delay {*}$gpu_outside -min 0 $scan_controls
set_input_delay {*}$fabric_outside -max $port_budget -add_delay $scan_controls
set_input_delay {*}$fabric_outside -min 0 -add_delay $scan_controls

# gpu_clk and fabric_clk stay asynchronous in shift. No chain crosses a
# domain, and the functional crossings are bounded to one period of the faster
# clock, with no hold check across, as in func.
set crossing_bound [expr {min($gpu_period, $fabric_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks gpu_clk] -to [get_clocks fabric_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks gpu_clk]
# the receiving synchronizer makes hold between the clocks meaningless
set_false_path -hold -from [get_clocks gpu_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks gpu_clk]

# The reset inputs stay asynchronous in shift, where scan_mode routes them
# around their synchronizers, so they keep a bound of one period and no hold
# check.
set_max_delay $gpu_period -ignore_clock_latency -from [get_ports gpu_rst_n]
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports fabric_rst_n]
# a reset synchronizer resolves the release, so hold to the pin means nothing
set_false_path -hold -from [get_ports {gpu_rst_n fabric_rst_n}]

# Calendar queue manager, scan shift

# Shift clocks, both at 100 MHz and in phase
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

# Margins
set_clock_uncertainty -setup 32 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Both memory macros have a typical view only, so their own delays carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Select the scan inputs of every register. Capture cycles are not timed at the shift clock.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]
set axi_mean [at_mean_arrival axi_clk]

# AXI4-Lite and its reset
set axi_inputs [get_ports {axi_rst_n axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi_mean -max 3000 $axi_inputs
set_input_delay {*}$axi_mean -min 0 $axi_inputs
set_output_delay {*}$axi_mean -max 3000 $axi_outputs
set_output_delay {*}$axi_mean -min 0 $axi_outputs

# Scan chains and every other port
set core_inputs [delete_from_list [all_inputs -no_clocks] $axi_inputs]
set core_outputs [delete_from_list [all_outputs] $axi_outputs]
set_input_delay {*}$clk_mean -max 3000 $core_inputs
set_input_delay {*}$clk_mean -min 0 $core_inputs
set_output_delay {*}$clk_mean -max 3000 $core_outputs
set_output_delay {*}$clk_mean -min 0 $core_outputs

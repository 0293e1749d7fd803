# Calendar queue manager, functional mode

# Core clock
create_clock -name clk -period 1066.6 [get_ports clk]

# axi_clk is clk divided by two outside the block, with its rising edges on every other clk edge.
# It is declared with the same origin and no clock groups, so the paths between the two are timed in one cycle of clk.
create_clock -name axi_clk -period 2133.2 -waveform {0 1066.6} [get_ports axi_clk]

# Margins
set_clock_uncertainty -setup 32 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Both memory macros have a typical view only, so their own delays carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Hold the scan muxes in their functional state. Shift timing is checked in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]
set axi_mean [at_mean_arrival axi_clk]

# Enqueue
set_input_delay {*}$clk_mean -max 430 [get_ports {enq_valid enq_desc[*]}]
set_input_delay {*}$clk_mean -min 0 [get_ports {enq_valid enq_desc[*]}]
set_output_delay {*}$clk_mean -max 530 [get_ports enq_ready]
set_output_delay {*}$clk_mean -min 0 [get_ports enq_ready]

# Completion
set_input_delay {*}$clk_mean -max 430 [get_ports {cpl_valid cpl_data[*]}]
set_input_delay {*}$clk_mean -min 0 [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$clk_mean -max 530 [get_ports cpl_ready]
set_output_delay {*}$clk_mean -min 0 [get_ports cpl_ready]

# Credits and preemption hold
set_input_delay {*}$clk_mean -max 430 [get_ports {crd_return[*] hold_req[*]}]
set_input_delay {*}$clk_mean -min 0 [get_ports {crd_return[*] hold_req[*]}]

# Core reset
set_input_delay {*}$clk_mean -max 430 [get_ports rst_n]
set_input_delay {*}$clk_mean -min 0 [get_ports rst_n]

# Time of day
set_input_delay {*}$clk_mean -max 590 [get_ports {tod_ns[*]}]
set_input_delay {*}$clk_mean -min 0 [get_ports {tod_ns[*]}]

# Transmit
set_output_delay {*}$clk_mean -max 480 [get_ports {tx_valid tx_desc[*]}]
set_output_delay {*}$clk_mean -min 0 [get_ports {tx_valid tx_desc[*]}]

# Buffer free
set_output_delay {*}$clk_mean -max 530 [get_ports {free_valid free_data[*]}]
set_output_delay {*}$clk_mean -min 0 [get_ports {free_valid free_data[*]}]

# Register interface reset
set_input_delay {*}$axi_mean -max 1070 [get_ports axi_rst_n]
set_input_delay {*}$axi_mean -min 0 [get_ports axi_rst_n]

# AXI4-Lite requests
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_input_delay {*}$axi_mean -max 1070 $axi_inputs
set_input_delay {*}$axi_mean -min 0 $axi_inputs

# AXI4-Lite responses
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}$axi_mean -max 1070 $axi_outputs
set_output_delay {*}$axi_mean -min 0 $axi_outputs

# Scan ports
# The chains carry no functional data and their 3 ns budgets belong to the shift mode.
# Here they take the core ports' budgets, so that the last flop of each chain is still a timed path.
set_input_delay {*}$clk_mean -max 430 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_mean -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_mean -max 530 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_mean -min 0 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl

# HUB CLOCK
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their own delays take 10%.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# TEST CONTROLS
# Shift holds the scan enable high, so every register takes its scan input.
# In func it stays free, so that the flow times and repairs the shift paths
# too. It switches only between shift and capture, which both run on the
# 10 ns test clock, so a change has nine periods of 1.111 ns to reach every
# scan flop and clock gate.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_multicycle_path 9 -setup -from [get_ports scan_en]
  set_multicycle_path 8 -hold -from [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# PORT BUDGETS
# Every port is registered on both sides of the boundary. The outside takes 70%
# of the period, from the mean clock arrival at the registers, and the
# partition's own pin-to-register path the rest (Ownership check hub
# specification, Partition port budgets).
set outside [at_mean_arrival clk]
set port_budget [expr {round(0.7 * $clock_period)}]

# Inputs other than scan change no earlier than 20 ps after the mean arrival.
# A register outside gives that by its clock-to-output (SDFHx1 at FF, 26.8 ps),
# and the top adds hold buffers where an input comes from a hub port, so that
# the partitions' port corners are not filled with them.
set port_hold 20

# BANK INTERFACES
set bank_inputs [get_ports {miss_valid[*] miss_pend[*] miss_gn[*] fill_done[*] chg_ack[*]}]
set bank_outputs [get_ports {miss_credit[*] fill_valid[*] fill_pend[*] fill_entry[*] fill_error[*] chg_valid[*] chg_op[*] chg_gn[*] chg_entry[*]}]
set_input_delay {*}$outside -max $port_budget $bank_inputs
set_input_delay {*}$outside -min $port_hold $bank_inputs
set_output_delay {*}$outside -max $port_budget $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs

# TABLE PORT
# The 70% budget covers the top's 555 ps outside, its trunk difference and the
# wire across the north strip.
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*] axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awlock axi_awcache[*] axi_awprot[*] axi_awqos[*] axi_awregion[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arlock axi_arcache[*] axi_arprot[*] axi_arqos[*] axi_arregion[*] axi_rready}]
set_input_delay {*}$outside -max $port_budget $axi_inputs
set_input_delay {*}$outside -min $port_hold $axi_inputs
set_output_delay {*}$outside -max $port_budget $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# SECURITY PORT
set security_inputs [get_ports {sec_cmd_valid sec_cmd_data[*] sec_ack_ready}]
set security_outputs [get_ports {sec_cmd_ready sec_ack_valid sec_ack_data[*]}]
set_input_delay {*}$outside -max $port_budget $security_inputs
set_input_delay {*}$outside -min $port_hold $security_inputs
set_output_delay {*}$outside -max $port_budget $security_outputs
set_output_delay {*}$outside -min 0 $security_outputs

# REGISTER INTERFACE AND RESET
set control_inputs [get_ports {rst_n enable table_base[*] table_limit[*]}]
set control_outputs [get_ports {idle cnt_read_err cnt_write_err}]
set_input_delay {*}$outside -max $port_budget $control_inputs
set_input_delay {*}$outside -min $port_hold $control_inputs
set_output_delay {*}$outside -max $port_budget $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# SCAN
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $port_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $port_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

source /opt/signoff/sdc.tcl

# HUB CLOCK
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB CLOCK
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Shift holds the scan enable high, so every register takes its scan input,
# and test_mode high, so that the tester drives every reset past its
# synchroniser. Func holds both low.
# The flow's own mode is func with the scan enable and test_mode free, so
# that placement and repair time the shift paths at the hub clock too, and
# the resets' bypass of their synchronisers. Both controls change only
# between shift and capture, which run on the 10 ns test clocks, so their own
# paths are not timed at the hub clock. Repair still limits their slew and
# load.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_false_path -from [get_ports {scan_en test_mode}]
}

# PORT DRIVERS AND LOADS
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# PORT BUDGETS
# Each budget is the outside's share of the period, counted from the mean
# clock arrival at the port registers (specification, Port budgets). In shift
# every port has 4 ns of the 10 ns test clock outside.
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
if {$sdc_mode eq "shift"} {
  set requester_budget 4000
  set axi_budget 4000
  set security_budget 4000
} else {
  set requester_budget 500
  set axi_budget 555
  set security_budget 610
}
set apb_budget 4000

# REQUESTER PORTS
set requester_inputs [get_ports {l2s*_req_valid l2s*_req_data[*] l2s*_rsp_ready}]
set requester_outputs [get_ports {l2s*_req_ready l2s*_rsp_valid l2s*_rsp_data[*]}]
set_input_delay {*}$outside -max $requester_budget $requester_inputs
set_input_delay {*}$outside -min 0 $requester_inputs
set_output_delay {*}$outside -max $requester_budget $requester_outputs
set_output_delay {*}$outside -min 0 $requester_outputs

# TABLE PORT
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*] axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awlock axi_awcache[*] axi_awprot[*] axi_awqos[*] axi_awregion[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arlock axi_arcache[*] axi_arprot[*] axi_arqos[*] axi_arregion[*] axi_rready}]
set_input_delay {*}$outside -max $axi_budget $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max $axi_budget $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# SECURITY PORT
set security_inputs [get_ports {sec_cmd_valid sec_cmd_data[*] sec_ack_ready}]
set security_outputs [get_ports {sec_cmd_ready sec_ack_valid sec_ack_data[*]}]
set_input_delay {*}$outside -max $security_budget $security_inputs
set_input_delay {*}$outside -min 0 $security_inputs
set_output_delay {*}$outside -max $security_budget $security_outputs
set_output_delay {*}$outside -min 0 $security_outputs

# REGISTER PORT
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN
# The last top chain runs in the pclk domain (Partition boundaries, Top). The
# scan outputs, and in the flow's mode the scan inputs, keep half of the hub
# clock period outside. In shift they have the 4 ns of every port.
# In func the scan inputs are held low like the scan enable, since they feed
# only scan inputs of flops that take their functional input.
set scan_inputs {}
set scan_outputs {}
for {set bit 0} {$bit < 33} {incr bit} {
  lappend scan_inputs "scan_in\[$bit\]"
  lappend scan_outputs "scan_out\[$bit\]"
}
set scan_budget [expr {$sdc_mode eq "shift" ? 4000 : round(0.5 * $clock_period)}]
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_in[*]}]
} else {
  set_input_delay {*}$outside -max $scan_budget [get_ports [concat scan_en $scan_inputs]]
  set_input_delay {*}$outside -min 0 [get_ports [concat scan_en $scan_inputs]]
  set_input_delay {*}$apb_outside -max $apb_budget [get_ports {scan_in[33]}]
  set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[33]}]
}
set_output_delay {*}$outside -max $scan_budget [get_ports $scan_outputs]
set_output_delay {*}$outside -min 0 [get_ports $scan_outputs]
set_output_delay {*}$apb_outside -max $apb_budget [get_ports {scan_out[33]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[33]}]

# RESETS
# In func rst_n and presetn are asynchronous. Each enters its reset
# synchroniser, and rst_n also clears the early output gate, whose clear
# reaches the ready and valid outputs at once. The bound keeps those wires
# within one hub clock period, and hold has no meaning on them.
# In shift test_mode takes both past their synchronisers, and the tester
# drives them with the scan clocks like any other input.
# The flow's mode keeps the func bound and adds the hold of shift, so that
# repair pads the bypass, which the func mode leaves untimed.
set resets [get_ports {rst_n presetn}]
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$outside -max 4000 [get_ports rst_n]
  set_input_delay {*}$outside -min 0 [get_ports rst_n]
  set_input_delay {*}$apb_outside -max 4000 [get_ports presetn]
  set_input_delay {*}$apb_outside -min 0 [get_ports presetn]
} elseif {$sdc_mode eq "func"} {
  set_max_delay 1111 -ignore_clock_latency -from $resets
  set_false_path -hold -from $resets
} else {
  set_max_delay 1111 -ignore_clock_latency -from $resets
  set_input_delay {*}$outside -min 0 [get_ports rst_n]
  set_input_delay {*}$apb_outside -min 0 [get_ports presetn]
}

# CLOCK CROSSINGS
# The APB slave and the register file meet only through the four-phase
# handshake. Request, acknowledge and alive pass two-flop synchronisers, and the
# address, data and error levels are held stable while they cross. The
# bound keeps each crossing within one hub clock period, and hold has no
# meaning on them.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

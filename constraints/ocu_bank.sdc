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
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x34}]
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

# CROSSBAR INTERFACE
set crossbar_inputs [get_ports {chk_valid chk_data[*] rsp_ack[*]}]
set crossbar_outputs [get_ports {chk_credit rsp_valid rsp_port[*] rsp_data[*]}]
set_input_delay {*}$outside -max $port_budget $crossbar_inputs
set_input_delay {*}$outside -min $port_hold $crossbar_inputs
set_output_delay {*}$outside -max $port_budget $crossbar_outputs
set_output_delay {*}$outside -min 0 $crossbar_outputs

# FETCH INTERFACE
set fetch_inputs [get_ports {miss_credit fill_valid fill_pend[*] fill_entry[*] fill_error chg_valid chg_op[*] chg_gn[*] chg_entry[*]}]
set fetch_outputs [get_ports {miss_valid miss_pend[*] miss_gn[*] fill_done chg_ack}]
set_input_delay {*}$outside -max $port_budget $fetch_inputs
set_input_delay {*}$outside -min $port_hold $fetch_inputs
set_output_delay {*}$outside -max $port_budget $fetch_outputs
set_output_delay {*}$outside -min 0 $fetch_outputs

# REGISTER INTERFACE AND RESET
set control_inputs [get_ports {rst_n enable table_limit[*]}]
set control_outputs [get_ports {idle cnt_hit cnt_miss cnt_parity}]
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

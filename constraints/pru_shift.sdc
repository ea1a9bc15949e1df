# pru scan shift mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# Clocks, every one at the 200 MHz shift rate
set shift_period 5000
foreach clock {core_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3 reg_clk} {
  create_clock -name $clock -period $shift_period [get_ports $clock]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode: scan enable and the test reset bypass on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Ports on the core clock: ingress, handle return, egress and test controls
set budget [expr {0.40 * $shift_period}]
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {ing_valid ing_data[*] ing_sop ing_eop ing_empty[*] egr_ready scan_en test_mode}]
set core_outputs [get_ports {ing_ready hnd_* egr_valid egr_data[*] egr_sop egr_eop egr_empty[*]}]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Header link on each forwarded clock
foreach n {0 1 2 3} {
  set forwarded [at_mean_arrival rx_fclk$n]
  set_input_delay {*}$forwarded -max $budget [get_ports "hdr${n}_data[*] hdr${n}_frame"]
  set_input_delay {*}$forwarded -min 0 [get_ports "hdr${n}_data[*] hdr${n}_frame"]
}

# Register port
set reg [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -max $budget $register_inputs
set_input_delay {*}$reg -min 0 $register_inputs
set_output_delay {*}$reg -max $budget [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan ports, each on the clock and edge of its chain, in the stitching order
# of the flow: seven core chains, one register chain, then the four receive
# clusters on the rising and on the falling edge
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk reg_clk
  rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3 rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3}
for {set i 0} {$i < 16} {incr i} {
  set edge [expr {$i >= 12 ? "-clock_fall" : ""}]
  set outside [at_mean_arrival [lindex $chain_clocks $i]]
  set_input_delay {*}$outside {*}$edge -max $budget [get_ports "scan_in[$i]"]
  set_input_delay {*}$outside {*}$edge -min 0 [get_ports "scan_in[$i]"]
  set_output_delay {*}$outside {*}$edge -max $budget [get_ports "scan_out[$i]"]
  set_output_delay {*}$outside {*}$edge -min 0 [get_ports "scan_out[$i]"]
}

# Resets are asserted asynchronously and reach the reset synchronizers and
# the output gates, all of which test_mode holds inactive. Release has to
# settle within one shift period, and removal is not timed because the
# synchronizer absorbs it.
set reset_ports [get_ports {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3 reg_rst_n}]
set_max_delay -ignore_clock_latency $shift_period -from $reset_ports
set_false_path -hold -from $reset_ports

# Reset to ready and valid outputs. test_mode holds the output gates open in
# this mode, so no path runs from a reset input to an output and none is
# constrained. The functional mode bounds them.

# Receive crossings. Johnson-coded write pointers and FIFO words go into core_clk,
# read pointers and the FIFO clear handshake come back, each through a
# two-stage synchronizer, so one shift period bounds them and hold is not timed.
foreach n {0 1 2 3} {
  set_max_delay -ignore_clock_latency $shift_period -from [get_clocks rx_fclk$n] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rx_fclk$n] -to [get_clocks core_clk]
  set_max_delay -ignore_clock_latency $shift_period -from [get_clocks core_clk] -to [get_clocks rx_fclk$n]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fclk$n]
}

# Register handshake. Request and acknowledge pass synchronizers and the data
# stays stable while they are up, so one shift period bounds each way.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

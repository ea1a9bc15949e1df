# pru functional mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# Clocks
set core_period 941
set reg_period 4000
create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach n {0 1 2 3} {
  create_clock -name rx_fclk$n -period $core_period [get_ports rx_fclk$n]
}
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The forwarded-clock trees reach their registers 120 to 200 ps after the
# pin. While clocks are ideal, the earliest of that stands on the register
# clock pins (not on the clock, whose pin edge launches the header data), and
# once the clocks are propagated the tree replaces it.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  foreach n {0 1 2 3} {
    set_clock_latency 120 [all_registers -clock rx_fclk$n -clock_pins]
  }
}

# Functional mode holds scan shift and the test reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Ingress from the splitter
set core [at_mean_arrival core_clk]
set ingress_inputs [get_ports {ing_valid ing_data[*] ing_sop ing_eop ing_empty[*]}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports ing_ready]
set_output_delay {*}$core -min 0 [get_ports ing_ready]

# Handle return, credits and link restart
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports hnd_*]
set_output_delay {*}$core -min 0 [get_ports hnd_*]

# Egress to the MAC
set egress_outputs [get_ports {egr_valid egr_data[*] egr_sop egr_eop egr_empty[*]}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports egr_ready]
set_input_delay {*}$core -min 0 [get_ports egr_ready]
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs

# Test controls on the core clock
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# Header link, against the rx_fclk pin edge that launched the data
foreach n {0 1 2 3} {
  set link_inputs [get_ports "hdr${n}_data[*] hdr${n}_frame"]
  set_input_delay -clock rx_fclk$n -max 450 $link_inputs
  set_input_delay -clock rx_fclk$n -min 120 $link_inputs
}

# Register port
set reg [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -max 2000 $register_inputs
set_input_delay {*}$reg -min 0 $register_inputs
set_output_delay {*}$reg -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan ports, each on the clock and edge of its chain. The order is the
# stitching order of the flow: seven core chains, one register chain, then
# the four receive clusters on the rising and on the falling edge.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk reg_clk
  rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3 rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3}
for {set i 0} {$i < 16} {incr i} {
  set clock [lindex $chain_clocks $i]
  set period [expr {$clock eq "reg_clk" ? $reg_period : $core_period}]
  set edge [expr {$i >= 12 ? "-clock_fall" : ""}]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside {*}$edge -max [expr {0.50 * $period}] [get_ports "scan_in[$i]"]
  set_input_delay {*}$outside {*}$edge -min 0 [get_ports "scan_in[$i]"]
  set_output_delay {*}$outside {*}$edge -max [expr {0.50 * $period}] [get_ports "scan_out[$i]"]
  set_output_delay {*}$outside {*}$edge -min 0 [get_ports "scan_out[$i]"]
}

# Resets are asserted asynchronously and reach the reset synchronizers and
# the output gates below. Release has to settle within one period of the
# destination clock, and removal is not timed because the synchronizer
# absorbs it.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
set_false_path -hold -from [get_ports {rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
set_max_delay -ignore_clock_latency $reg_period -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Reset to ready and valid outputs, and to reg_rdata. A reset input gates
# these outputs, so they fall with it and do not wait for the clock edge
# at which the synchronized reset clears their flops. The block keeps the
# path from the reset pin to the output pin within 400 ps, and the port's
# output budget comes on top.
set reset_to_output 400
set_max_delay [expr {$reset_to_output + 0.40 * $core_period}] -from [get_ports core_rst_n] -to [get_ports ing_ready]
set_max_delay [expr {$reset_to_output + 0.45 * $core_period}] -from [get_ports core_rst_n] \
  -to [get_ports {hnd_valid hnd_credit}]
set_max_delay [expr {$reset_to_output + 0.50 * $core_period}] -from [get_ports core_rst_n] -to [get_ports egr_valid]
set_max_delay [expr {$reset_to_output + 2000}] -from [get_ports reg_rst_n] -to [get_ports {reg_ack reg_rdata[*]}]

# Receive crossings. Johnson-coded write pointers and FIFO words go into
# core_clk, read pointers and the FIFO clear handshake come back. The pointers pass
# two-stage synchronizers and a word is read only after its pointer, so each
# path needs a bound of one destination period and no hold check.
foreach n {0 1 2 3} {
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks rx_fclk$n] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rx_fclk$n] -to [get_clocks core_clk]
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks rx_fclk$n]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fclk$n]
}

# Register handshake. Request and acknowledge pass synchronizers and the data
# stays stable while they are up, so one destination period bounds each way.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $reg_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

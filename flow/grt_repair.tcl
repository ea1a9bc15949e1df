# Timing repair with global-route parasitics, ahead of detailed routing

# The global router sends some long nets far round the centre macros to clear
# the channel mouths, which the placement estimate cannot foresee.

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Scan inputs only shift, at the shift mode's 5 ns, so their setup at the
# core_clk period is left out here. Hold repair then meets no setup bound on
# them, which would otherwise stall it.
set scan_inputs {}
foreach register [all_registers -edge_triggered] {
  set pin [get_pins -quiet -of_objects $register -filter "name == SI"]
  if {[llength $pin]} {
    lappend scan_inputs $pin
  }
}
set_false_path -setup -to $scan_inputs

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Slew and capacitance are repaired here with the global routes, and setup
# and hold with margins, because timing drops between these parasitics and
# the routed ones and long scan wires break the slew limit.
set ::env(SLEW_MARGIN) $::env(PRU_GRT_SLEW_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(PRU_GRT_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(PRU_GRT_HOLD_MARGIN)

global_route -start_incremental
repair_design_helper
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_timing_helper -setup -max_iterations 5000
# Hold in three passes, because later passes add thousands of buffers for a
# few ps
repair_timing_helper -hold -max_passes 3
detailed_placement

# The rerouted nets may leave overflow, which detailed routing then has to
# clear, so the count is written out
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
global_connect

# Second round on the routed nets, because until the incremental route ends
# the nets that the repair touched carry estimates, not routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

global_route -start_incremental
repair_timing_helper -setup -max_iterations 5000
repair_timing_helper -hold -max_passes 3
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair2.rpt
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

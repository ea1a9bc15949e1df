# After the clock tree: constraints with propagated clocks, SRAM taps,
# forwarded-clock trunks, then repair

# Propagated clocks in place of the forwarded-clock pin latency
foreach n {0 1 2 3} {
  unset_clock_latency [all_registers -clock rx_fclk$n -clock_pins]
}
set_propagated_clock [all_clocks]

# Clock structure
estimate_parasitics -placement
source $::env(PRU_ROOT)/flow/cts_sram.tcl
# Clock wires at M5's resistance are set again here, so that the trunk
# lengths do not depend on what flow/cts_core.tcl left set. The trunks route
# on M4 and M5, and sized at M6's resistance they route far above their
# estimate.
set_wire_rc -clock -layer M5
source $::env(PRU_ROOT)/flow/cts_rx.tcl
source $::env(PRU_ROOT)/flow/net_names.tcl
detailed_placement
estimate_parasitics -placement
report_clock_latency -include_internal_latency

# Constraints again, once the trees are complete. Each port budget takes the
# register nearest its clock's mean arrival as reference pin when the SDC is
# read, and read any earlier it picks a register far from the mean.
set ::clock_tree_built 1
source $::env(PRU_SDC)
set_propagated_clock [all_clocks]

# As at the floorplan, scan_en and test_mode stay free so that hold repair
# sees the shift paths. Their setup is the shift mode's, at 5 ns.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports {scan_en test_mode}]

# Setup and hold at both corners
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

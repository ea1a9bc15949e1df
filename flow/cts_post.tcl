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
# The forwarded-clock trunks are sized on clock wires at M5's resistance, the
# layer setting of the rest of the flow: the trunks route on M4 and M5 (about
# 20 ohm/um in clean-4's extraction). In clean-4, flow/cts_core.tcl had left
# M6's 11.9 ohm/um set; the trunk calibration read the wires with it, set
# segments of 129 to 171 um (clean-3: 93 to 127) and routed the capture flops
# 55 to 70 ps above its estimate (clean-3, without cts_core.tcl: 6 to 18 ps
# below). It is set here again so that the trunks do not depend on it.
set_wire_rc -clock -layer M5
source $::env(PRU_ROOT)/flow/cts_rx.tcl
source $::env(PRU_ROOT)/flow/net_names.tcl
detailed_placement
estimate_parasitics -placement
report_clock_latency -include_internal_latency

# Constraints again, once the trees are complete. Each port budget takes the
# register nearest its clock's mean arrival as reference pin, chosen when the
# SDC is read and kept in every later stage's SDC; read before the SRAM taps,
# the forwarded-clock trunks and the parasitics, the choice fell on a
# register 100 ps from the mean (trial U2), and repair chased setup misses on
# the ingress inputs that were not there while their hold misses went unseen.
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

# Fall of core_rst_n to the register port's first core reset stage at one corner (a report)

set ::check_name CORE_RESET_PATH
source [file dirname [info script]]/corner_session.tcl

# The fall passes the clear pins of u_core_reset_reg, whose arcs to Q the
# timer leaves out unless told
set sta_preset_clear_arcs_enabled 1
unset_timing_derate
sta::find_timing

set stage [get_cells -quiet {u_regs.u_core_reset_sync.stage1*}]
if {[llength $stage] != 1} {
  abort "u_regs.u_core_reset_sync.stage1 matches [llength $stage] cells"
}
set name [get_full_name $stage]
set data [get_pins -quiet [list $name/D]]
set clock [get_pins -quiet [list $name/CLK]]
if {[llength $data] != 1 || [llength $clock] != 1} {
  abort "no D or CLK pin on $name"
}

# Port to D. The constraints make hold from core_rst_n false, so the timer
# keeps only the latest arrival.
if {![llength [find_timing_paths -fall_from [get_ports core_rst_n] -to $data -path_delay max -unconstrained]]} {
  abort "no path from core_rst_n to [get_full_name $data]"
}
report_checks -fall_from [get_ports core_rst_n] -to $data -path_delay max -unconstrained -format full -digits 1

# reg_clk at the stage's clock pin, as the launch clock of its path to the second stage
report_checks -from $clock -path_delay max -format full_clock_expanded -digits 1
puts "CORE_RESET_PATH DONE"

# Cell delays of the register block test netlist at TT, without wires (sta)
foreach lib $::env(REGS_TIMING_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(REGS_TIMING_NETLIST)
link_design regs_timing_top

# The delays of the reset synchronizers' asynchronous clear are wanted too
set sta_preset_clear_arcs_enabled 1
write_sdf -no_timestamp -include_typ -digits 4 $::env(REGS_TIMING_SDF)

# Edge of reg_clk to the rise of reg_ack, which the testbench measures to
# prove that the delays were annotated
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_output_delay 0 -clock reg_clk [get_ports reg_ack]
report_checks -rise_to [get_ports reg_ack] -path_delay max -digits 3

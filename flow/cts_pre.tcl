# Before the clock tree: SRAM clock pins leave the tree builder

# The builder would put the 24 macros on a macro tree of their own, clocked
# well ahead of the flops. They are hung on the register tree after it is built.
set ::pru_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 930 "[$inst getName] has no clock net"
  }
  lappend ::pru_sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "cts_pre: [llength $::pru_sram_clocks] SRAM clock pins set aside"

# Clock gates of core_clk at a stronger drive, because the RTL's ICGx1 takes
# up to 110 ps at SS into its gated branch and ICGx3 in SLVT about 20. The
# FIFO entries' gates of the forwarded clocks keep theirs, because
# flow/cts_rx.tcl calibrates those trunks.
set db [ord::get_db]
set strong [$db findMaster ICGx3_ASAP7_75t_SL]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICGx1_* $master]} { continue }
  if {[string match "*cluster_rx*" [$inst getName]]} { continue }
  $inst swapMaster $strong
  incr swapped
}
puts "cts_pre: $swapped clock gates set to ICGx3_ASAP7_75t_SL"

# core_clk distribution by script (flow/cts_core.tcl)
if {$::env(PRU_CTS_CORE)} {
  source $::env(PRU_ROOT)/flow/cts_core.tcl
}
